# Common start of every OpenROAD stage: the block's set-up and the shared
# report procedures. A stage sources this file, then reads its database.
set out $::env(FLOW_OUT)
set reports $out/reports
source $::env(FLOW_LIB_DIR)/reports.tcl
source $::env(FLOW_BLOCK)/setup.tcl
