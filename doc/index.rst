===================
Vector Switch Slice
===================

The RTL is frozen at commit ``d9dca47``, with which both levels pass
sign-off (runs 10 and 11). A later change to ``rtl/`` needs a reason from a report, a
review finding or a failing test, and its commit message gives that reason.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
