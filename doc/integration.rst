=================================================
Snow and Cloud Discriminator Integration Notes
=================================================

The snow and cloud discriminator, ``scd``, is delivered as a hard block for
the chip's top level. It sits between the radiometric-correction block on
its west edge and the compressor on its east edge, takes AXI4-Lite and the
TAP on its north edge, and is fed by five TopMetal2 supply taps per rail on
its north and south edges. These notes give what you need to place, feed,
clock and time it. Port behaviour and registers are in the *Snow and Cloud
Discriminator Interface* document, and the power figures in the *Snow and
Cloud Discriminator Power Integrity* document.

Release 1.0 of the block and its strip is signed off (section
`Open items`_). Release 1.1 is made as an ECO on its layout, and release
1.2 as a metal-only ECO on the layout of release 1.1 (section
`Releases`_). Figures in these notes are those of release 1.0 and name the
run that made them. The views in ``views/`` come from
runs/top-close-01 (the block, layout of the flow at commit a1ed0eb,
sign-off at commits a91480c and e109982) and from runs/strip-close-01 (the strip).
Sections that name pass b of runs/top-eco-08 give that pass's figures: the
closing round of runs/top-close-01 changed 16 of its nets and none of its
grid, and its sign-off and the project's own checks read the same figures
except slew (runs/top-close-01, runs/checks-06). Figures in other sections
that name an earlier run are from that run.


Releases
========

.. list-table:: Releases
   :header-rows: 1
   :widths: 9 18 15 22 36

   * - Release
     - Design and flow
     - Views
     - ``ID`` and IDCODE
     - Function
   * - 1.0
     - commit e109982
     - ``views/``
     - 0x5CD0_0104 and 0x15CD_0001
     - Class codes 0 to 4.
   * - 1.1
     - commit 2618426
     - ``views_eco1/``
     - 0x5CD0_0104 and 0x15CD_0001
     - Adds code 5 for a pixel whose green, NIR or SWIR sample is at full
       scale.
   * - 1.2
     - commit dd57f30
     - ``views_eco2/``
     - 0x5CD0_0204 and 0x25CD_0001
     - A saturated pixel's shadow bit is 0, so its class is 0x5.

Software and test tell release 1.2 from the earlier two by the ``ID``
register's revision and the IDCODE's version. Releases 1.0 and 1.1 read
the same values, so the chip's own records must say which of the two it
holds (the *Snow and Cloud Discriminator Interface* document, section
Releases and identification).

Release 1.1 is made as an ECO on the 1.0 layout, with every 1.0 cell kept
in place, so you can exchange the block without a change to the chip's
floorplan. The table gives what changes for chip integration.

.. list-table:: Release 1.1 against release 1.0
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.1
   * - Outline, floorplan and pins
     - Unchanged, with the same pin places and layers.
   * - Supply pins
     - The same ten TopMetal2 taps.
   * - GDS
     - New, for the block and the strip.
   * - Abstracts, netlists, timing views, SPEF and SDC
     - Written again into ``views_eco1/``, with the same outlines, pin and
       port names and modes. ``views/`` keeps release 1.0.
   * - Port budgets, clocks and resets
     - Unchanged.
   * - Output data
     - The class field can carry code 5, so the logic that reads
       ``out_data`` must accept it.
   * - Registers and IDCODE
     - Unchanged, with the same values. Software cannot tell the two
       releases apart from the block, so the chip's own records must say
       which one it holds.
   * - Scan
     - The same 36 chains. Several of them are longer by a few flops, so
       the chip's scan patterns must come from the 1.1 netlists.
   * - Inside the block
     - A diode beside each strip input pin that the top drives (every
       input but ``clk`` and the hand-off inputs ``hn_*`` and ``hs_*``),
       and spare cells for later metal-only ECOs (section `Spare cells`_).

Release 1.2 is made as a metal-only ECO on the 1.1 layout. Every 1.1 cell,
fill cells included, stays in its place at its size, and the patch only
connects spare cells that release 1.1 placed (section `Spare cells`_). The
table gives what changes for chip integration against release 1.1.

.. list-table:: Release 1.2 against release 1.1
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.2
   * - Outline, floorplan and pins
     - Unchanged, with the same pins, pin order, places and layers.
   * - Supply pins
     - The same ten TopMetal2 taps.
   * - Cells
     - Every cell of release 1.1, in its place at its size. No cell is
       added, removed or moved.
   * - Masks
     - New Metal1, Via1, Metal2, Via2 and Metal3 in the strip, and new
       Metal1 to Metal4 and Via1 to Via3 at the top. The strip's masks
       cover all four of its copies in the block. Every other mask is that
       of release 1.1.
   * - GDS
     - New, for the block and the strip.
   * - Abstracts, netlists, timing views, SPEF and SDC
     - Written again into ``views_eco2/``, with the names of
       ``views_eco1/``. ``views_eco1/`` keeps release 1.1.
   * - Port budgets, clocks and resets
     - Unchanged.
   * - Output data
     - A saturated pixel reads class 0x5 only. Code 0xD no longer occurs.
   * - Registers and IDCODE
     - ``ID`` reads 0x5CD0_0204 and the IDCODE 0x25CD_0001. Every other
       register is unchanged.
   * - Scan
     - The same 36 chains as in release 1.1, with the same lengths. The
       patch changes logic in the strips and in the register file, so the
       chip's scan patterns must come from the 1.2 netlists.
   * - Inside the block
     - Cells or tie outputs of four spare clusters are connected
       (section `Spare cells`_).

Take the GDS, the netlists and the timing views of one release together.
The figures of release 1.1 (timing, IR drop and current density) are in
runs/strip-eco1-01, runs/top-eco1-01 and runs/checks-07, each against
release 1.0's. The figures of release 1.2 are in the README's table of
release 1.2. The figures in the sections below are those of release 1.0.


Outline and pins
================

The outline is 4,684.80 x 2,971.08 um (13.92 mm²), long side west to east,
with its origin at the lower left corner. The block holds four copies of
the hardened strip ``scd_strip`` (4,434.24 x 623.70 um each), stacked
north to south, and two sun-table SRAMs at the east end of its north band.

.. list-table:: Pins by edge (routed top of runs/top-eco-03)
   :header-rows: 1
   :widths: 12 10 14 64

   * - Edge
     - Pins
     - Layer
     - Placement
   * - West
     - 229
     - Metal3
     - ``in_data`` lane ``k`` at the latitude of strip ``k`` (y = 177 to
       2,297 um over the four lanes), ``in_tag``, ``in_sol``, ``in_eol``,
       ``in_valid``, ``rst_n`` and ``clk`` near mid-height (y = 1,365 to
       1,486 um). ``clk`` is at y = 1,485.54 um.
   * - East
     - 147
     - Metal3
     - ``out_data`` lane ``k`` at the latitude of strip ``k`` (y = 121 to
       2,174 um), ``out_tag`` and the markers near mid-height (y = 1,428
       to 1,543 um).
   * - North
     - 187
     - Metal2
     - ``aclk``, ``aresetn`` and the AXI4-Lite ports from x = 169 to
       375 um, then ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``,
       ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` from
       x = 2,362 to 2,511 um.
   * - North and south
     - 10
     - TopMetal2
     - Supply taps (section `Supply`_).

Signal pins are 0.2 x 0.8 um, on the die edge. The places above were read
on the routed top of runs/top-eco-03 and were not read again on
runs/top-eco-08. Take the exact places from the abstract ``scd.lef``.


Interfaces and budgets
======================

Every port budget counts from the mean clock arrival at the block's port
registers, so the chip sees the block's insertion delay as part of its
clock tree (section `Clocks`_). The SDC drives every input with
``sg13g2_buf_2`` and loads every output with 20 fF, so drive the inputs no
weaker and load the outputs no more.

.. list-table:: Port budgets (``constraints/scd.sdc``)
   :header-rows: 1
   :widths: 28 12 20 40

   * - Ports
     - Clock
     - Outside the block
     - Notes
   * - ``in_valid``, ``in_sol``, ``in_eol``, ``in_data``, ``in_tag``
     - ``clk``
     - 3.3 ns input delay
     - Each input goes to a flop in the block's west column.
   * - ``out_valid``, ``out_sol``, ``out_eol``, ``out_data``,
       ``out_tag``
     - ``clk``
     - 3.8 ns output delay
     - Each output comes straight from a flop in the east column.
   * - ``s_axi_*`` inputs and outputs
     - ``aclk``
     - 7.5 ns each way
     - Outputs come straight from flops.
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 40 ns each way
     - ``tdo`` changes on the falling edge of ``tck``.
   * - ``scan_en``, ``test_mode``, ``scan_in[34:0]``, ``scan_out[34:0]``
     - ``clk``
     - 25% of the period
     - 10 ns in shift at 25 MHz.
   * - ``scan_in[35]``, ``scan_out[35]``
     - ``aclk``
     - 25% of the period
     - The ``aclk`` chain.
   * - ``rst_n``, ``aresetn``, ``trst_n``
     - own domain
     - one period of the domain, no hold check
     - Asserted asynchronously, released through a synchronizer
       (section `Resets`_).


Clocks
======

.. list-table:: Clocks
   :header-rows: 1
   :widths: 10 18 12 60

   * - Clock
     - Rate
     - Pin
     - What the chip must deliver
   * - ``clk``
     - 120 MHz (8.333 ns)
     - west
     - The main clock.
   * - ``aclk``
     - 60 MHz (16.667 ns)
     - north
     - ``clk`` divided by 2 by the chip, with every rising edge of
       ``aclk`` on a rising edge of ``clk``, at the block's pins.
   * - ``tck``
     - 10 MHz (100 ns)
     - north
     - Asynchronous to the others.

Paths between ``clk`` and ``aclk`` are timed as paths between related
clocks, with no synchronizer in the block, so ``aclk`` must be generated
from ``clk`` and never from another source. Divide it with a flop that
toggles on the rising edge of ``clk``, and balance the chip's tree so that
the rising edge of ``aclk`` reaches the ``aclk`` pin when the matching
rising edge of ``clk`` reaches the ``clk`` pin. The block's SDC states this
as

::

    create_generated_clock -name aclk -source [get_ports clk] -divide_by 2 [get_ports aclk]

so its timing assumes no skew between the two pins. Any skew that the chip
leaves between them comes out of the slack of the block's paths between
the two domains, and you should time it at the chip's level with the
block's Liberty view and the divider in place. In scan shift the chip runs
``aclk`` at the rate of ``clk`` (25 MHz, ``-divide_by 1`` in the shift SDC).

Inside the block the clock reaches its registers late. The sign-off run of
runs/top-eco-08 (pass b, commit 2105521) reports a mean arrival at the port
registers of 3.92 ns after the ``clk`` pin, 3.94 ns after the ``aclk`` pin
and 1.12 ns after the ``tck`` pin at the slow corner, and 1.75, 1.68 and
0.44 ns at the fast corner. The port registers of ``clk`` lie within 0.228
ns of their mean at the slow corner, against the specification's 0.5 ns. The
Liberty views carry these delays in their arcs, since they are written with
the clocks propagated and their source latency at 0.


Resets
======

Each domain has its own active-low reset, asserted asynchronously and
released through a two-flop synchronizer. You can drive them from any
glitch-free source, with no relation to the clocks.

.. list-table:: Resets
   :header-rows: 1
   :widths: 12 10 22 56

   * - Reset
     - Domain
     - Minimum length
     - Notes
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles
     - Clears the pixel pipeline, sequencer, loader, MBIST controller,
       the strips and the error bits. The strips leave reset two ``clk``
       edges after the top.
   * - ``aresetn``
     - ``aclk``
     - 4 ``aclk`` cycles
     - Clears the register file only. The ``clk`` domain runs on.
   * - ``trst_n``
     - ``tck``
     - 2 ``tck`` cycles
     - Hold ``tms`` at 1 for the first two rising edges of ``tck`` after
       ``trst_n`` rises.

The lengths and what each reset does alone are given in the *Snow and
Cloud Discriminator Specification*, section Resets. While ``test_mode`` is
1 every reset synchronizer passes its pin straight through, so the tester
controls every reset.


Modes and constraints
=====================

One SDC, ``constraints/scd.sdc``, serves every mode. It reads the mode from
the environment variable ``SIGNOFF_MODE`` and uses the sign-off command's
``at_mean_arrival`` for the port budgets. ``make views`` writes each mode
out as plain SDC, read on the final database with the tree built, so the
files below need neither. In them each port delay counts from a port
register's clock pin (``-reference_pin``), which stands for the mean
arrival, so they serve for timing the block's own netlist with its SPEF.
At the chip's level the Liberty view carries the same budgets in its
arcs.

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 22 66

   * - Mode
     - File
     - Conditions
   * - ``func``
     - ``scd_func.sdc``
     - ``clk`` at 8.333 ns, ``aclk`` at 16.667 ns, ``tck`` at 100 ns,
       ``scan_en`` and ``test_mode`` held at 0.
   * - ``shift``
     - ``scd_shift.sdc``
     - ``clk`` and ``aclk`` at 40 ns, ``test_mode`` held at 1. ``scan_en``
       is timed against its budget, so its switch between shift and
       capture is checked at every scan flop and clock gate, the strips'
       included.
   * - ``mbist``
     - ``scd_mbist.sdc``
     - As ``func``. The memory test runs every clock at its functional
       rate. In the strips the mode also holds ``bist_en`` at 1.

Every mode uses 250 ps setup and 50 ps hold uncertainty, 5% early and late
derates on cells and nets, and a 0.8 ns transition limit on every net.


Supply
======

Supply enters only at ten TopMetal2 taps, 24 um wide, on the north and
south edges. Each tap reaches from the die edge across its own TopMetal1
bar. These are the only supply pins of the abstract.

.. list-table:: Supply taps (centres, ``signoff/scd.layout.toml``)
   :header-rows: 1
   :widths: 12 14 74

   * - Rail
     - Edge
     - Centre x (um)
   * - VDD
     - north
     - 454.34, 2,369.54, 4,204.94 (y = 2,958.08)
   * - VDD
     - south
     - 1,411.94, 3,247.34 (y = 26.50)
   * - VSS
     - north
     - 1,372.04, 3,287.24 (y = 2,944.58)
   * - VSS
     - south
     - 494.24, 2,329.64, 4,244.84 (y = 13.00)

The block's IR-drop figures assume an ideal supply at each tap, so the
chip's grid must reach every tap on TopMetal2 and share the load among
them. At 1.25 times the peak workload each tap carries 72.8 to 97.8 mA on
pass b of runs/top-eco-08 (check at commit 2105521), and the *Snow and
Cloud Discriminator Power Integrity* document, section Supply taps, gives
each tap.


Keep-out and routing layers
===========================

The block routes its signals on Metal1 to TopMetal1 and its supply on
every layer up to TopMetal2. Its abstract therefore obstructs every layer from
Metal1 to TopMetal2 over the whole outline, and the chip can route nothing
over the block. Around the block all layers are free. Bring signals to the
west and east pins on Metal3 and to the north pins on Metal2, and the
supply to the taps on TopMetal2.


Hand-off views
==============

``make views`` writes every hand-off view into ``build/views`` from the
final databases of both levels, after the stages that make them. The
abstracts and timing views of both levels are also committed in
``views/``, and each level's sign-off holds them equal to the ones just
built. ``make eco1-views`` and ``make eco2-views`` write the views of
releases 1.1 and 1.2 in the same way into ``build/eco1/views`` and
``build/eco2/views``, and their abstracts and timing views are committed
in ``views_eco1/`` and ``views_eco2/`` under the same names.

.. list-table:: Views
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``scd.gds``
     - The block, with the strip's and the SRAMs' GDS merged.
   * - ``scd_strip.gds``
     - The strip alone.
   * - ``scd.v``, ``scd_pg.v``, ``scd_strip.v``, ``scd_strip_pg.v``
     - Final netlists without and with supply pins.
   * - ``scd.lef``, ``scd_strip.lef``
     - Abstracts.
   * - ``scd_{slow,typ,fast}.lib``, ``scd_strip_{slow,typ,fast}.lib``
     - Timing views at 1.08 V 125 C, 1.2 V 25 C and 1.32 V -40 C (the
       SRAMs' fast view is at -55 C).
   * - ``scd_{slow,typ,fast}.spef``, ``scd_strip_{slow,typ,fast}.spef``
     - Extracted wires at each corner.
   * - ``scd_{func,shift,mbist}.sdc``, ``scd_strip_{func,shift,mbist}.sdc``
     - Constraints of each mode.

The netlists rename a net that shares its name with an instance (suffix
``_net``), since Verilog keeps both in one name space, and the SPEF is
extracted after the rename, so the two agree. The SPEF uses the kit's RCX
rules and the cut resistances of its technology LEF, with the wire
capacitance taken 1.12 times at the slow corner and 0.88 times at the fast,
the settings of the top's own extraction for its closing ECO
(``flow/scd/extract.tcl``).

How the abstracts were written
------------------------------

Each timing view is written by ``write_timing_model`` in an OpenROAD
session that holds one corner only, from the final database and its
extracted SPEF, with the clocks propagated and their source latency at 0.
With several corners in one session every view took the slow corner's
clock-to-output. The SDC is read with its ``set_driving_cell`` lines left
out, because ``write_timing_model`` counts a port's driving cell into every
arc, the clock's too. The block's views and the strip's views of releases
1.0 to 1.2 read the functional SDC. From release 1.3 the strip's views read
the shift SDC, which holds no case on ``scan_en``, so they carry the scan
enable's arcs for the top's shift timing besides every functional arc. The strip's views
(``flow/scd_strip/views.tcl``) serve the top's own flow. The block's views
(``flow/scd/views.tcl``) read the strips and sun tables through their
Liberty views of the same corner. The abstracts come from
``write_abstract_lef -bloat_occupied_layers``, which covers each used
layer with one obstruction.

Each timing view reads its own corner's extraction, as sign-off does: the
wire capacitance 1.12 times at the slow corner and 0.88 times at the fast.
The strip's views read the extraction that ``make strip-views`` writes for
each corner (``flow/scd_strip/extract_corners.tcl``); the block's views read
the SPEF of each corner that ``make views`` writes with the netlists, ahead
of them (commit def44f9; before it, the block's views of every corner read
the final stage's one nominal SPEF). Paths inside a strip are seen at the
top only through the strip's view. The top's closing ECO names the nets of
the ``aclk`` root copy's branch with the prefix ``u_axi_regs/u_axi_regs/``,
which the timer reads as a hierarchy that does not exist, so those nets have
no parasitics in the block's views, and the views time that branch without
its wires. On runs/top-eco-07 (views of commit f2d84de) each corner's log
under ``build/views/logs`` held 50 warnings STA-1650 for them. The prefix
recurs in the clock instances of runs/top-eco-08, whose warnings were not
counted.

Distance from flat timing
-------------------------

``make check-flat`` times the block with its four strip netlists and
their SPEF, each corner with its own extraction, against the block timed
through the strip's views. On the databases of pass b of runs/top-eco-08
and of runs/strip-close-01 (check at commit 2105521), between registers:

.. list-table:: Flat against the strip's views, worst slack between registers (ns)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Setup, flat
     - Setup, views
     - Hold, flat
     - Hold, views
   * - slow
     - 0.069
     - 0.256
     - 0.102
     - 0.232
   * - typical
     - 3.142
     - 3.270
     - 0.087
     - 0.163
   * - fast
     - 4.899
     - 4.899
     - 0.049
     - 0.092

The check passes, with setup and hold met flat at every corner. At the slow
and typical corners the worst flat setup path lies inside strip 0
(``u_strip0/u_illum/sun_q[17]`` to ``u_strip0/u_illum/dot1_y_low_q[17]``),
and the views leave such paths out by design. The worst setup that the
block sees through the views is its own, at the slow corner a sun-table
read (``u_sun_seq/u_table0/u_macro`` to ``u_sun_seq/u_table0/rdata[45]``),
the figure of its sign-off. At the fast corner both timings end on the
same path of the block's own logic at the same slack. At every corner the
flat hold figure equals the strip's own worst hold in its sign-off
(+0.102, +0.087 and +0.049 ns), a path inside a strip, and the worst hold
through the views is the block's own. The check compares worst slacks
only, so it does not give the views' error on each boundary path. On
runs/top-eco-07 (commit 6a5627c) it failed on that run's setup miss of
-0.110 ns at the slow corner, which both timings read the same.

Spare cells
===========

Release 1.1 placed spare clusters in the strip and at the top for later
metal-only ECOs. Each cluster holds an inverter, a buffer, a NAND2, a NOR2,
a multiplexer (mux2), a scan flop, two tie-lows and a tie-high. Tie-low 0
ties the inverter, the buffer, the NAND2 and input A of the NOR2. Tie-low 1
ties input B of the NOR2, the three inputs of the multiplexer and the
flop's D input. The tie-high ties the flop's reset. The spare flop is
clocked and stitched into a scan chain like any other flop, and release
1.1 left the gates' outputs open. The *Snow and Cloud Discriminator Specification*,
sections Spare cells and Release 1.2 patch, gives the clusters and the
patch.

The tables give each cluster after release 1.2. A cluster's place is that
of its scan flop, in the coordinates of its level, and its other cells
stand within 30 um of it. The tie loads count the input pins on each tie
output. A tie output may drive at most eight loads, the kit's fanout
limit, so a later patch that takes a tie output can add at most the
difference.

.. list-table:: Strip spare clusters after release 1.2 (the same in each of the four copies)
   :header-rows: 1
   :widths: 12 14 26 12 36

   * - Cluster
     - Place (x, y um)
     - Cells still free
     - Tie loads (low 0, low 1, high)
     - Taken by release 1.2
   * - spare_0
     - 117, 227
     - All
     - 5, 5, 1
     - Nothing
   * - spare_1
     - 408, 272
     - All
     - 5, 5, 1
     - Nothing
   * - spare_2
     - 763, 276
     - All
     - 5, 5, 1
     - Nothing
   * - spare_3
     - 975, 189
     - All
     - 5, 5, 1
     - Nothing
   * - spare_4
     - 1315, 268
     - All
     - 5, 5, 1
     - Nothing
   * - spare_5
     - 1618, 321
     - All
     - 5, 5, 1
     - Nothing
   * - spare_6
     - 1957, 238
     - All
     - 5, 5, 1
     - Nothing
   * - spare_7
     - 2167, 215
     - All
     - 5, 5, 1
     - Nothing
   * - spare_8
     - 2519, 219
     - All
     - 5, 5, 1
     - Nothing
   * - spare_9
     - 2817, 374
     - All
     - 5, 5, 1
     - Nothing
   * - spare_10
     - 3167, 231
     - All
     - 5, 5, 1
     - Nothing
   * - spare_11
     - 3462, 136
     - All
     - 5, 5, 1
     - Nothing
   * - spare_12
     - 3667, 174
     - All
     - 5, 5, 1
     - Nothing
   * - spare_13
     - 3970, 166
     - All
     - 5, 5, 1
     - Nothing
   * - spare_14
     - 4166, 223
     - Inverter, buffer, NAND2, NOR2, scan flop, tie outputs
     - 5, 3, 1
     - The multiplexer, which clears the class register's shadow bit
       when the saturated bit is 1 (output ``u_classify/shadow_lit``).
       Its input A1 stays on tie-low 1.

.. list-table:: Top spare clusters after release 1.2
   :header-rows: 1
   :widths: 16 14 24 12 34

   * - Cluster
     - Place (x, y um)
     - Cells still free
     - Tie loads (low 0, low 1, high)
     - Taken by release 1.2
   * - spare_north_0
     - 284, 2771
     - Inverter, buffer, NAND2, NOR2, scan flop, tie outputs
     - 5, 3, 1
     - The multiplexer, which sets ``ID`` bit 9 (output
       ``u_axi_regs/read_9_term``). Its input A1 stays on tie-low 1.
   * - spare_north_1
     - 660, 2722
     - All, still tied, with the limits on pin access given below
     - 6, 5, 2
     - The tie-low 0 output, which now also ties pin B1 of
       ``u_axi_regs/_2054_`` to clear ``ID`` bit 8. The tie-high output,
       which now also ties pin B of ``u_tap/_402_`` to clear IDCODE bit
       28.
   * - spare_north_2
     - 1116, 2775
     - Buffer, NAND2, NOR2, scan flop, tie outputs
     - 4, 2, 1
     - The inverter and the multiplexer, which set IDCODE bit 29 (outputs
       ``u_tap/select_idcode`` and ``u_tap/idcode_29``).
   * - spare_north_3
     - 2267, 2820
     - All
     - 5, 5, 1
     - Nothing
   * - spare_north_4
     - 2666, 2775
     - All
     - 5, 5, 1
     - Nothing
   * - spare_north_5
     - 2916, 2824
     - All
     - 5, 5, 1
     - Nothing
   * - spare_west_0
     - 57, 318
     - All
     - 5, 5, 1
     - Nothing
   * - spare_west_1
     - 67, 824
     - All
     - 5, 5, 1
     - Nothing
   * - spare_west_2
     - 67, 1361
     - All
     - 5, 5, 1
     - Nothing
   * - spare_west_3
     - 67, 2075
     - All
     - 5, 5, 1
     - Nothing
   * - spare_west_4
     - 17, 2574
     - All
     - 5, 5, 1
     - Nothing
   * - spare_east_0
     - 4617, 223
     - All
     - 5, 5, 1
     - Nothing
   * - spare_east_1
     - 4617, 722
     - All
     - 5, 5, 1
     - Nothing
   * - spare_east_2
     - 4626, 1421
     - All
     - 5, 5, 1
     - Nothing
   * - spare_east_3
     - 4618, 1671
     - All
     - 5, 5, 1
     - Nothing
   * - spare_east_4
     - 4617, 2071
     - All
     - 5, 5, 1
     - Nothing

A spare gate's output pin may lie under another net's Metal2 wire in the
1.1 layout, where a patch that holds every other net's wires may not reach
it. In ``spare_north_1`` the outputs of the inverter and the buffer lie
so, and the router left a short at the buffer's output when the 1.2 patch
tried it. The tie-low 1 net of the same cluster, routed again for its
multiplexer, could not reach the spare flop's D pin beside the flop's
scan-input wire, so a patch that moves a pin of that net (the multiplexer
or input B of the NOR2) can meet the same fault. Before you choose a spare
cell for a later metal-only patch, check that each of its pins can be
reached on the layers that the patch may change.


Open items
==========

This section gives the state of release 1.0. The strip ``scd_strip`` of
runs/strip-close-01 is signed off (SIGNOFF PASS,
30 checks, run whole at commit 59a7385 and again at commits a91480c and e109982), and
its current-density, scan-shift and four-state checks pass on its final
database. The committed strip views in ``views/`` are its own.

The block ``scd`` of runs/top-close-01, built on that strip's views, is
signed off: its whole sign-off runs at commits a91480c and e109982,
recorded, end in
SIGNOFF PASS with 31 checks, and the project's own checks pass on the same
databases (runs/checks-06). Release 1.0 is the design and flow of commit
e109982 (runs/release-02: a clean-checkout ``make signoff`` and the release
bars, both levels SIGNOFF PASS).

.. list-table:: Sign-off state of the block (runs/top-close-01, sign-off at commits a91480c and e109982)
   :header-rows: 1
   :widths: 26 74

   * - Item
     - State
   * - Slew
     - 0 pins over the 0.8 ns limit; the worst is
       ``u_ingress/line_index[2]$_SDFFE_PP0P_/SCE`` at 0.6995 ns at the slow
       corner. The closing round gave 8x drivers to the nets over 0.70 ns,
       among them the two nets that were over the limit on runs/top-eco-08.
   * - Setup
     - +0.256 ns at the slow corner, on a sun-table read.
   * - Hold
     - +0.092 ns at the fast corner and +0.230 ns at the slow corner.
   * - Antennas
     - 0 nets over the antenna ratio. The strips' inputs are not checked
       at this level, since their abstract carries no gate area; a stricter
       copy of the kit's deck marks a gate inside strip 0 (``tb/pending``,
       row scd-strict-antenna). Release 1.1 places a diode beside each
       strip input pin that the top drives.
   * - Static IR drop
     - 0.960% of 1.2 V on VSS (11.5 mV at ``strip_antenna_298``) and 0.835%
       on VDD (10 mV at ``clkbuf_3_1_0_clk_east``), against the block's 1%,
       at the workload's 402.97 mW.
   * - Current density
     - Worst segment, a VDD Metal1 rail of the north band, at 88.1% of the
       70% bar (the project's own check, at commit a91480c).
   * - Clocks
     - Port skew 0.228 ns at the slow corner (limit 0.5 ns), clock slew
       87.4 ps at the typical corner (limit 150 ps).
   * - Routing, LVS and DRC
     - 0 of 18,079 signal nets open and 0 router violations. LVS compares
       311,728 instances, 18,306 nets and 565 ports with no fault. DRC
       reports 0 violations of the 590 rules run. The kit's extra rules and
       the density rules were not run on the block.
   * - Gate-level runs
     - All 22 pass on the final netlists (with each of the sign-off's
       initial-value draws).

Against runs/top-eco-07 (sign-off at commit f2d84de), setup went from -0.110
to +0.256 ns, the antenna nets from 125 to 0, and the VDD Metal1 current
density from 101.3% to 88.1% of the bar, the last since the tap stems and
the strap cut of commit 6bc3d5d.

Two more items are the chip's. The TAP's IDCODE carries the manufacturer
field 0x000, which is replaced by the chip's JEDEC code at integration
(the *Snow and Cloud Discriminator Interface* document, section Test
access port). The block's power figures leave out dynamic drop, which the
chip's analysis must cover (the *Snow and Cloud Discriminator Power
Integrity* document, section What was not analysed).
