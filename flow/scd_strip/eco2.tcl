# Strip patch of release 1.2

# The 1.1 strip (runs/strip-eco1-01) gets one spare multiplexer at the class register's shadow
# bit, so that a saturated pixel's shadow bit is 0. No cell is added, moved or resized: the
# stage only moves pins between nets, clears the changed nets' wires and writes the patched
# database and DEF, which the routing session reads (flow/common/metal_route.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_eco2_start.odb 5_0_eco2_start.sdc
set block [ord::get_db_block]
source $::env(PROJECT_ROOT)/flow/common/metal_eco.tcl

# Note the 1.1 strip
metal_note

# Gate the shadow bit with the saturated bit
# The cluster nearest the class register (spare_14, 228 um west of it) gives its multiplexer.
# With the saturated bit on S, A1 stays tied low and A0 takes the 1.1 shadow bit; the
# multiplexer goes ahead of the buffer that drives the register's D pin (specification,
# section Release 1.2 patch).
metal_new_net u_classify/shadow_lit
metal_connect spare_14_mux2 A0 u_classify/shadow
metal_connect spare_14_mux2 S net28995
metal_connect spare_14_mux2 X u_classify/shadow_lit
metal_connect u_classify/wire26822 A u_classify/shadow_lit

# Check the patch, clear the changed nets' wires and write the patched database
metal_write_patch
