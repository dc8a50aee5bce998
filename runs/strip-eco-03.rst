strip-eco-03: the closing ECO of strip-pass-04 and the strip's whole sign-off
===========================================================================

What was run
------------

``make strip-views`` with four threads (the Makefile's ``NUM_CORES``) on the routed strip of
runs/strip-pass-04 (commit 5d6e07c): the final stage (168 s), the closing ECO of
``flow/scd_strip/eco.tcl`` unchanged since 519520a (5,011 s), the ECO's final stage (182 s) and
the views, each corner in a session of its own (73 s). Then ``signoff run
signoff/scd_strip.toml -j 4 --record`` (about 23 minutes) with the views copied to ``views/``
(commit of the hand-off abstracts after 55939e5).

The ECO
-------

The ECO's own lines (slow corner, the flow's nominal extraction)::

    worst slack max -0.80      (scan_en into the clock gates' enables, free in the flow's mode)
    worst slack min -0.07
    Before the ECO: 48 clock pins over 0.150 ns at the slow corner; port registers within -0.537 ns of the mean 2.569 ns
    Port registers delayed: 145 leaf groups, 280 buffers
    Port registers moved up their branch: 1
    After the clock edits: 1 clock pins over 0.150 ns at the slow corner; port registers within 0.493 ns of the mean 2.606 ns
    ECO round 1: 20 slew and 0 capacitance misses, setup 0.030 ns, hold -0.110 ns, 0 antenna nets
    ECO round 2: 9 slew and 0 capacitance misses, setup 0.039 ns, hold 0.050 ns, 0 antenna nets
    After the ECO: 0 clock pins over 0.150 ns at the slow corner; port registers within 0.501 ns of the mean 2.619 ns
    worst slack max 0.04
    worst slack min 0.05

Round 3 repaired 15 slew misses and 2 hold endpoints and used the sixth and last detailed route,
so the ECO ended without a fourth extraction. Antenna repair took two routes in round 1 (9 nets)
and two in round 2 (5, then 1 net), each ending with none.

Sign-off
--------

::

    SIGNOFF FAIL scd_strip (not signed off): 27 passed; failed: slack, clocks, electrical;
        not applicable: frozen, levels, faults, record
    fail setup/func/slow_1p08V_125C: -0.34509 ns (at least 0), u_illum/dot1_x_low_q[7]$_DFF_P_/Q to
        u_illum/dot2_x_q[22]$_DFF_P_/D; 4 of 14963 endpoints miss, by 0.496 ns in all
    fail slew/func/slow_1p08V_125C: 3 pins over; worst u_ring/g_bank[2].u_sram/u_macro/A_DIN[5]
        0.7915 ns (at most 0.5952), u_ring/g_bank[2].u_sram/u_macro/A_DIN[10] 0.7074 ns (at most 0.5952)
    fail port_skew/func/slow_1p08V_125C/clk: 0.5133 ns (at most 0.5),
        u_illum/u_copy/g_entry[47].entry_q[3]$_DFF_P_/CLK at 3.225, mean 2.712; 6 of 525 port registers over

The same three misses show in the mbist mode (and the slew in shift). Hold passes (+0.035 ns),
as do DRC (main rules), LVS, antennas, IR, routing, equivalence, crossings, power (95.1 mW in the
sweep window), the gate-level bench and coverage.

Causes, as far as read:

- Setup: the ECO's last timing, on the flow's own extraction, read +0.039 ns where sign-off's
  extraction reads -0.345 ns on one path inside the corrector's multiply stage. The ECO repairs
  on a nominal SPEF and not on each corner's, so it misses what the slow corner's wires add.
- Slew: three data pins of bank 2's macro over the macro's own limit of 0.595 ns at the slow
  corner, which the 20% slew margin of the ECO's repair (against the SDC's 0.8 ns) does not
  reach; they were among the misses left when the ECO ran out of routes.
- Port skew: six of the row copy's entry registers behind their clock gates arrive 0.513 ns
  after the mean. The ECO moves a late register up its branch only where the net above its leaf
  drives fewer than 8 loads and lies within 200 um, which these did not, and it estimated
  0.501 ns itself.

A session on the final strip with each corner's own extraction (the SPEF files that
``make strip-views`` writes with ``flow/scd_strip/extract_corners.tcl``) reads the same
-0.345 ns and the same macro pins as sign-off, and one more (bank 1's ``A_ADDR[8]`` at 0.69 ns),
so those files would serve an ECO round. The setup path is a 32-stage carry chain whose clock
arrivals differ by 0.484 ns (launch 2.553 ns, capture 2.069 ns at the slow corner), so the miss
is the skew between two of the corrector's registers more than its logic. The session's
``repair_timing`` stopped with a crash in the global router's pin lookup, since that session had
no global routes, so no repair was judged there.

The routed strip's picture is ``scd_strip_final.png`` (``make strip-final-picture`` on this
run's final database); its placement, ``scd_strip_place.png``.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - runs/strip-eco-02
     - this run
   * - ``dem_ready`` clk pin to port, slow view, smallest load
     - 4.315 ns
     - 2.969 ns
   * - ``hn_max_in[41]`` input capacitance, slow view
     - 139.4 fF
     - 4.2 fF
   * - Current density, ``make check-current-strip``
     - 100.9% of the 70% bar (VSS Metal1)
     - 77.1% of the bar, 54.0% of the derated limit (VDD Metal1 at (2218.65, 128.52)), passes
   * - Setup, hold at sign-off
     - +0.959, +0.036 ns
     - -0.345, +0.035 ns
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (three items above)

The three misses are pending rows in ``tb/pending``. They need one more ECO round on the routed
strip with each corner's extraction, the macro pins' own slew limit and a late-register rule
that does not need a small net above the leaf; the top now runs on these views, so a change of
the strip's views puts the top through its flow again.
