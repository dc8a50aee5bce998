# Top patch of release 1.2

# The 1.1 top (runs/top-eco1-01) gets the 1.2 identification: revision 0x02 in the ID register
# (bits 9:8 from 01 to 10) and version 2 in the IDCODE (bits 29:28 from 01 to 10), from spare
# cells of three north-band clusters. Synthesis folded both constants into logic, so each bit
# is changed where its own logic takes the constant (specification, section Release 1.2
# patch). No cell is added, moved or resized: the stage only moves pins between nets, clears
# the changed nets' wires and writes the patched database and DEF, which the routing session
# reads (flow/common/metal_route.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_eco2_start.odb 5_0_eco2_start.sdc
set block [ord::get_db_block]
source $::env(PROJECT_ROOT)/flow/common/metal_eco.tcl

# Note the 1.1 top
metal_note

# Clear ID bit 8 from cluster spare_north_1
# The ID read's decode (_0910_) sets bit 8 through this gate's B1 pin alone; tied low, the
# gate passes the other registers' bit 8 only. It stands ahead of rdata's load enable.
metal_connect u_axi_regs/_2054_ B1 spare_north_1_tielo_0_net

# Set ID bit 9 from cluster spare_north_0
# The read value's bit 9 is the NAND of _0659_ and _0665_ (gate _2050_). The multiplexer takes
# B low on an ID read, which drives the read value to 1; its A1 stays tied low. It stands ahead
# of rdata's load enable. Its tie-low net runs on Metal4, which the patch therefore changes.
metal_new_net u_axi_regs/read_9_term
metal_connect spare_north_0_mux2 A0 u_axi_regs/_0665_
metal_connect spare_north_0_mux2 S u_axi_regs/_0910_
metal_connect spare_north_0_mux2 X u_axi_regs/read_9_term
metal_connect u_axi_regs/_2050_ B u_axi_regs/read_9_term

# Clear IDCODE bit 28 from cluster spare_north_1
# With B tied high, the bit's own gate keeps only its shift and hold terms, so Capture-DR
# loads 0 under every instruction.
metal_connect u_tap/_402_ B spare_north_1_tiehi_net

# Set IDCODE bit 29 from cluster spare_north_2
# On Capture-DR (state_q[12]) the multiplexer takes the IDCODE instruction's decode, the
# inverse of _134_; in every other state it passes the 1.1 shift and hold logic.
metal_new_net u_tap/select_idcode
metal_new_net u_tap/idcode_29
metal_connect spare_north_2_inv A u_tap/_134_
metal_connect spare_north_2_inv Y u_tap/select_idcode
metal_connect spare_north_2_mux2 A0 u_tap/_036_
metal_connect spare_north_2_mux2 A1 u_tap/select_idcode
metal_connect spare_north_2_mux2 S {u_tap/state_q\[12\]}
metal_connect spare_north_2_mux2 X u_tap/idcode_29
metal_connect {u_tap/dr_shift_q\[29\]$_DFFE_PN0P_} D u_tap/idcode_29

# Check the patch, clear the changed nets' wires and write the patched database
metal_write_patch
