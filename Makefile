# Vector switch slice

include tools/tools.mk
include flow/flow.mk
