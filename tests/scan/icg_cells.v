// Clock gate cell models

// The kit states its clock gates as a state table, which the generated cell models
// leave out. Every size and Vt of the gate has the same function: the enable
// (ENA or SE) is latched while CLK is low and gates the next high phase.
`define ICG_CELL(NAME) \
module NAME (input CLK, input ENA, input SE, output GCLK); \
  reg enable_latch; \
  always @* if (!CLK) enable_latch = ENA | SE; \
  assign GCLK = CLK & enable_latch; \
endmodule

`ICG_CELL(ICGx1_ASAP7_75t_R)
`ICG_CELL(ICGx2_ASAP7_75t_R)
`ICG_CELL(ICGx2p67DC_ASAP7_75t_R)
`ICG_CELL(ICGx3_ASAP7_75t_R)
`ICG_CELL(ICGx4DC_ASAP7_75t_R)
`ICG_CELL(ICGx4_ASAP7_75t_R)
`ICG_CELL(ICGx5_ASAP7_75t_R)
`ICG_CELL(ICGx5p33DC_ASAP7_75t_R)
`ICG_CELL(ICGx6p67DC_ASAP7_75t_R)
`ICG_CELL(ICGx8DC_ASAP7_75t_R)
`ICG_CELL(ICGx1_ASAP7_75t_L)
`ICG_CELL(ICGx2_ASAP7_75t_L)
`ICG_CELL(ICGx2p67DC_ASAP7_75t_L)
`ICG_CELL(ICGx3_ASAP7_75t_L)
`ICG_CELL(ICGx4DC_ASAP7_75t_L)
`ICG_CELL(ICGx4_ASAP7_75t_L)
`ICG_CELL(ICGx5_ASAP7_75t_L)
`ICG_CELL(ICGx5p33DC_ASAP7_75t_L)
`ICG_CELL(ICGx6p67DC_ASAP7_75t_L)
`ICG_CELL(ICGx8DC_ASAP7_75t_L)

`undef ICG_CELL
