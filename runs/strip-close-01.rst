strip-close-01: the strip's closing round on each corner's own extraction
=========================================================================

What was run
------------

``make strip-close`` with four threads on the ECO'd strip of runs/strip-eco-03 (layout of
commit 5d6e07c), at commit 6c8660c: the new stage of ``flow/scd_strip/close.tcl`` (2,366 s),
then ``make strip-views`` (the final stage, 232 s, and the views, each corner in a session of
its own). The strip's stages before it were kept (their inputs unchanged).

Why a round of its own
----------------------

The whole sign-off of runs/strip-eco-03 failed on three classes that the ECO had not seen:
setup -0.345 ns inside the corrector, three macro pins over the macro's own slew limit of
0.595 ns, and port skew 0.513 ns against 0.5. The ECO (``flow/scd_strip/eco.tcl``) times both
corners on one extraction, the flow's nominal wires, where it read setup +0.039 ns. The views
and the sign-off read each corner's own wires (capacitance 1.12 times at the slow corner,
0.88 times at the fast). The round reads those, and its first lines give the sign-off's three
misses to the picosecond::

    Before the round: setup -0.345 ns, hold -0.007 ns, 3 slew and 0 capacitance misses;
        port registers within 0.513 ns of the mean 2.712 ns (worst u_illum/u_copy/g_entry[47].entry_q[3]$_DFF_P_/CLK)

The fixes, by class
-------------------

Port skew. The late port registers are row-copy entries and one write-data register behind
their clock gates: the gate's output feeds a tree of three or four 16x buffers, so a gated
register comes 0.66 ns after its gate's input (g_entry[47]: gate input 2.497 ns, register
3.386 ns with the late derate, slow corner). The ECO's rule moves a late port register up its
branch only where its leaf is a buffer, so it never touched the gated ones. The round takes
each late gated port register's gate (over 0.40 ns after the mean) onto the net above the
leaf buffer that feeds it, one buffer stage earlier, where that net stays within the fanout
limit of 8::

    Gate u_illum/u_copy/g_entry\[47\].u_gate/u_gate (port register ...g_entry[47].entry_q[9]$_DFF_P_/CLK at 3.224 ns): clock taken from clknet_7_32_0_clk
    ... six gates in all (row-copy entries 41, 47, 48, 49, 58 and bank 0's write-data gate)

Slew. Each of the three pins is a bank's data or address pin driven by a 2x buffer placed up
to 300 um away. The driver of each miss that is a buffer or inverter under 8x is sized to 8x;
in a trial session on the sign-off's own wires that took A_DIN[5] from 0.79 to 0.28 ns::

    Slew miss on u_ring/g_bank[2].u_sram/net21640: sg13g2_buf_2 u_ring/g_bank[2].u_sram/place21713 sized to sg13g2_buf_8
    (and place21779 for A_DIN[10], place22968 for bank 1's A_ADDR[8])

Setup. ``repair_timing`` on the slow corner's wires with a margin of 0.05 ns sized five cells
and swapped one gate's pins on the corrector's path (-0.345 to -0.033 ns estimated, +0.068 ns
once routed and extracted again).

Hold. ``repair_timing -hold`` on the fast corner's wires: 149 buffers in round 1, 2 in round 2.

Rounds, each routed, antennas repaired and extracted again::

    Close round 1: setup 0.068 ns, hold -0.018 ns, 0 slew and 0 capacitance misses;
        port registers within 0.424 ns of the mean 2.710 ns (worst u_illum/u_copy/g_entry[48].entry_q[5]$_DFF_P_/CLK)
    Close round 2: setup 0.068 ns, hold 0.014 ns, 0 slew and 0 capacitance misses;
        port registers within 0.424 ns of the mean 2.710 ns

Round 1's detailed route ended with no violation, its antenna check found 4 nets, and one
repair (4 diodes) and route took them to none; round 2's route ended clean with none.

Sign-off
--------

``signoff run signoff/scd_strip.toml -j 4 --record`` at commit 59a7385 (views copied to
``views/``, the three pending rows dropped), 25 minutes::

    SIGNOFF PASS scd_strip: 30 passed; not applicable: frozen, levels, faults, record
    slack setup/func/slow_1p08V_125C | 0.013084 ns (at least 0), hs_max_in[59] to hs_max_in_q[59]$_DFF_P_/D
    slack output_setup/func/slow_1p08V_125C | 0.2622 ns (at least 0), u_horizon/south_max_out[8]$_DFF_P_/Q to hs_max_out[8]
    slack hold/func/fast_1p32V_m40C | 0.049463 ns (at least 0), u_illum/u_copy/group_q[4][24]$_DFF_P_/Q to u_illum/u_copy/g_entry[35].entry_q[25]$_DFF_P_/SCD
    slack output_hold/func/fast_1p32V_m40C | 0.067692 ns (at least 0), u_classify/cl_data[21]$_DFF_P_/Q to cl_data[21]
    clocks port_skew/func/slow_1p08V_125C/clk | 0.42421 ns (at most 0.5), u_illum/u_copy/g_entry[48].entry_q[5]$_DFF_P_/CLK at 3.134, mean 2.71; 0 of 525 port registers over
    electrical slew/func/slow_1p08V_125C | 0 pins over; worst u_ring/g_bank[1].u_sram/u_macro/A_ADDR[1] 0.5907 ns (at most 0.5952)
    ir drop/VSS | 0.07125 % (at most 0.6), 0.855 mV at clkbuf_7_25_0_clk (2226.48, 208.289)
    ir drop/VDD | 0.066083 % (at most 0.6), 0.793 mV at clkbuf_7_21_0_clk (2244.72, 129.027)
    power total | 95.18 mW on the run test=workload, mode func, corner typ_1p20V_25C

DRC (the kit's main rules), LVS, antennas, routing, equivalence, crossings, the gate-level
bench, coverage and mutants pass as well. A first whole run of the same layout (commit
6c8660c's views, before the rows were dropped) read the same slack, slew and port skew, and
failed only on the three pending rows that now matched nothing; it was stopped after 23
minutes and not recorded.

The worst setup path is now an input's (0.013 ns against the port budget, where the
register-to-register paths read +0.068 ns in the round's own timing), and the worst macro pin
slew is 0.5907 ns against 0.5952: both pass with little margin.

A failed first try
------------------

The first try (same commit, stopped in its second round) used the resizer's own slew repair
(``repair_design``, margin 20%) after reading the corners' wires. The resizer estimates the
nets that it changes from their placement, but with no estimate source set it took them as
wire-load nets with no wire, so its slew repair passed over the three macro pins (they still
read 0.79, 0.71 and 0.69 ns after it) and put in one buffer whose net, once routed, switched
in 1.68 ns (u_ring/u_collar/wire28867). Its round 1 read setup +0.055 ns, hold -0.016 ns, 7
slew misses and port skew 0.422 ns. The second try sets the estimate source to placement for
the changed nets (the rest keep the extracted wires) and sizes the slew misses' drivers itself.

Weaknesses noted
----------------

- The round's own timing ended hold at +0.014 ns; the sign-off reads +0.049 ns.
- The round's log reads "Cleared the wires of 0 nets" in both rounds, where the first try
  cleared 271 and 28: the procedure that clears the wires of changed nets found none after the
  repairs, though the same procedure on the same database in a trial session cleared the two
  nets of a resized buffer. The router ended with no violation and the antenna check with
  none; the sign-off's LVS and DRC below judge the result. Not explained yet.
- The procedures that note, legalize and clear the layout repeat those of the ECO's script;
  merging them would change the ECO stage's input and rerun it (83 minutes), so they were left
  apart.
