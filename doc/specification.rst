==========================================
Snow and Cloud Discriminator Specification
==========================================

The snow and cloud discriminator classifies every pixel of a 2,048-pixel
line as the line streams from the radiometric-correction block to the
compressor. It corrects green, NIR and SWIR reflectance for the local
illumination of a terrain model (DEM), flags pixels whose terrain post lies
in the shadow of terrain upwind of the sun, and gives each pixel a 4-bit
class. It runs at 120 MHz in IHP SG13G2.

The design is one top level, ``scd``, with four copies of one hardened
partition, ``scd_strip``. Strip ``k`` (instance ``u_strip<k>``) classifies
pixels ``512k`` to ``512k+511`` of every line at one pixel per cycle, so a
line takes 512 cycles. The top holds the input and output registers, the
sun-geometry sequencer with its two sun-table SRAMs, the DEM loader, the
AXI4-Lite register file, memory BIST over all 18 SRAMs and an IEEE 1149.1
TAP. At first synthesis a strip has 29,774 cells and the top 6,759 of its
own, 125,855 in all, against estimates of 17,000, 13,000 and 81,000
(section `Cell count`_).

There are two releases. Release 1.0 is the design and flow of commit
e109982. Release 1.1 adds a class code for pixels whose sensor sample is at
full scale, and it is made as an ECO on the 1.0 layout (section
`Release 1.1 ECO`_). Behaviour that belongs to release 1.1 alone is marked
so where it is described, and the rest holds for both releases. Cell
counts, floorplan figures and run results are those of release 1.0 unless
a section names release 1.1.

The ports, registers and data formats that you see from outside are given
in the *Snow and Cloud Discriminator Interface* document. This document
describes how the design works, how it is built and how it is verified.


Data flow
=========

The upstream block sends a line as 512 beats. Beat ``b`` carries pixels
``b``, ``512+b``, ``1024+b`` and ``1536+b`` in lanes 0 to 3, and lane ``k``
goes to strip ``k`` unchanged. Each strip therefore receives one pixel per
cycle and needs no line buffer. The input is valid-only. ``in_valid`` may
drop between beats, and every beat that the block takes leaves it a fixed
number of cycles later. Nothing is held back and nothing can stall the
stream.

Inside a strip a pixel passes through the illumination corrector and then
the classifier. The corrector needs the DEM post under the pixel and the
sun vector of the pixel's line. The classifier needs the shadow bit of that
post, which the horizon sweep has computed ahead of time. One DEM post
covers 8 x 8 pixels, so pixel ``b`` of a strip uses post column ``b / 8``
(0 to 63), and the eight lines ``8P`` to ``8P+7`` form pixel row ``P``.

The host supplies the DEM and the per-line sun vectors over AXI4-Lite. The
DEM loader writes each post into the strip that owns its column. The
sequencer reads one sun word per line from the sun tables and broadcasts
the line's sun vector and the sweep geometry to the strips.

.. list-table:: Units
   :header-rows: 1
   :widths: 14 18 68

   * - Level
     - Unit
     - Function
   * - ``scd_strip``
     - ``scd_dem_ring``
     - Four banks (``scd_sram``, a 512 x 64 single-port SRAM each) and the
       bank arbiter. One access per bank per cycle.
   * - ``scd_strip``
     - ``scd_horizon``
     - ``LANES`` ray lanes with their address steppers, the next and
       current shadow rows and the hand-off registers.
   * - ``scd_strip``
     - ``scd_illum``
     - The 64-entry row copy, the incidence cosine, the reciprocal, the
       correction factor and the three band products. In release 1.1
       also the saturation test.
   * - ``scd_strip``
     - ``scd_classify``
     - The NDSI, NIR, thermal and brightness tests and the 4-bit class,
       with the saturated code in release 1.1.
   * - ``scd_strip``
     - ``scd_bist_collar``
     - Pattern writes and read comparison for the four banks, with a
       sticky fail bit per bank. Each bank's read word is reduced next to
       the bank to an all-ones and an all-zeros flag, which are registered
       before the compare.
   * - ``scd``
     - ``scd_ingress``
     - Input registers and lane distribution, in the west column.
   * - ``scd``
     - ``scd_sun_seq``
     - Two sun-table SRAMs, line and DEM-row counting, the window base and
       the sweep scheduler.
   * - ``scd``
     - ``scd_dem_loader``
     - The loader queue and the row counters.
   * - ``scd``
     - ``scd_egress``
     - Output registers and the line tag, in the east column.
   * - ``scd``
     - ``scd_axi_regs``
     - The AXI4-Lite register file, on ``aclk``.
   * - ``scd``
     - ``scd_mbist``
     - The March C- controller for all 18 SRAMs.
   * - ``scd``
     - ``scd_tap``
     - The IEEE 1149.1 TAP, on ``tck``.

Every SRAM, synchronizer, reset synchronizer and clock gate is placed
through its wrapper (``scd_sram``, ``scd_sync``, ``scd_reset_sync`` and
``scd_clkgate``). The SRAM inputs come straight from flops, and the read
data is registered next to the macro with no logic in that cycle, because
the macro's clock-to-output at the slow corner is about 6.5 ns of the
8.333 ns period. Read data is therefore valid two cycles after the input
register is loaded. The macro's own BIST port is tied off, and memory test
goes through the functional port.


Pipeline and latency
====================

The latency from a beat at ``in_valid`` to the same beat at ``out_valid``
is fixed. It may be at most 32 cycles. The stages are listed below, and the
total in this table is the latency that the testbench checks.

.. list-table:: Pixel pipeline
   :header-rows: 1
   :widths: 30 15 55

   * - Stage
     - Cycles
     - Place and content
   * - Ingress
     - 2
     - Top, west column
   * - Strip input
     - 1
     - Strip, west end. Every strip input is registered.
   * - Post pick
     - 1
     - Corrector. The beat is registered with its post from the row copy,
       the cold test, the saturation test (release 1.1) and the sun-vector
       copy taken at the line's first beat.
   * - Dot product
     - 3
     - Corrector. Half products, then the three products from their
       halves, then their sum with ``c`` added as ``c * 1024``, so that
       bits 25 to 10 of the sum are exactly ``cosi + c``.
   * - Clamp
     - 1
     - Corrector. The clamp of ``den`` alone.
   * - Reciprocal
     - 6
     - Corrector. Exact ``floor(2^20 / den)`` for every ``den`` from 128 to
       4095. Stages 2 to 5 make one radix-4 step each.
   * - Factor
     - 2
     - Corrector
   * - Band products
     - 2
     - Corrector
   * - Classifier
     - 2
     - Strip, east end
   * - Strip output
     - 1
     - Strip, east end
   * - Egress
     - 2
     - Top, east column
   * - Total
     - 23
     - 9 cycles below the limit of 32

The strip's stages add to 19 cycles. The margin to the limit is kept for
registers that timing closure may still need, on long wires and in the
strip's datapath. The corrector reads the row copy one post ahead of the
beat, so the post read adds no latency.

A line-start bit travels down the pipeline with each beat, together with a
row-start bit that marks the first line of a pixel row. The corrector
takes the line's sun vector and thresholds into its line copy with the
line's first beat, as that beat enters the post pick stage. The cold test
and, in release 1.1, the saturation test are made in the post pick stage,
and their bits travel with the beat to the classifier. Each classifier
stage that uses the NDSI, NIR or brightness threshold loads its own copy
from the line copy when the line-start beat reaches it.
The classifier swaps its shadow row when the row-start beat reaches it. In
this way the last pixels of a line never use the next line's values,
however short the gap between lines. The one exception is a line of fewer
than 15 beats, which is already an error, whose NDSI, NIR and brightness
tests may use the next line's thresholds.


DEM ring and window
===================

Every strip holds the same DEM rows, each with its own 64 post columns. The
ring has 32 slots. DEM row ``D`` lives in slot ``D mod 32``, and post column
``c`` of slot ``s`` lies in bank ``c mod 4`` at address ``16s + c/4``. A
post holds the elevation, the three direction cosines of the surface
normal and the C-correction factor (the format is in the *Snow and Cloud
Discriminator Interface* document, section Data formats).

The host numbers DEM rows from 0. Pixel row ``P`` uses DEM row ``P+15``, so
DEM rows 0 to 14 lie before the scene's first line and are loaded ahead of
it. This centres the captured row in the window, so an along-track ray has
15 rows of terrain upwind of it whichever way the sun shines.

A sweep works on a window of 31 complete rows. Its base is the DEM row
``Dbase`` and the base slot is ``B = Dbase mod 32``. Slot ``s`` has window
position ``w = (s - B) mod 32``.

.. list-table:: Window positions
   :header-rows: 1
   :widths: 20 80

   * - Position
     - Content
   * - 0 to 30
     - DEM rows ``Dbase`` to ``Dbase+30``, which must be complete.
   * - 15
     - The captured row, DEM row ``Dbase+15``, whose shadow bits the sweep
       produces.
   * - 31
     - The excluded slot. It holds a stale row or the row that the loader
       is filling. The sweep ignores its height.

Two counters keep the ring's state. ``W`` counts the rows whose
row-complete mark has been written, so ``W`` is the row that the host is
writing. ``C`` counts the rows whose mark has left the loader queue, so
rows below ``C`` are complete in the banks. A post for row ``W`` is
accepted only if ``W - Dbase <= 31``, that is, only into the excluded slot
or into a row of the window that is still missing. Otherwise the ring is
full and the write is refused. The number of rows that you may still write
is ``32 - (W - Dbase)``. Before the first sweep ``Dbase`` is 0, so rows 0 to
31 may be loaded ahead of a scene.

The window changes only when a sweep starts, and the loader writes only
between sweeps, so a sweep never reads a slot that is being written.


Horizon sweep
=============

A sweep visits every post of the strip's 64 x 32 window once. In each step
every lane reads one post and updates its running maximum ``M``. A post is
shadowed when it lies below the running maximum lowered by one step's
height drop ``d``. The lanes step on every cycle of a sweep and are never
held. The major axis of the rays is the one closer to the sun azimuth, and
the minor coordinate advances by a fixed-point slope.

Running maximum
---------------

``M`` is an unsigned 16-bit height in metres and 0 means no horizon. For a
post of height ``h`` one step does the following::

    t      = (M > d) ? M - d : 0
    shadow = h < t
    M'     = shadow ? t : h

At window position 31 the lane ignores ``h``, sets ``M'`` to 0 and judges
nothing. A ray that crosses the window's wrap edge therefore starts again
with no horizon. This update closes in one cycle.

Sweep word
----------

The sequencer latches one sweep word at the start of each sweep and holds it
on ``sun_sweep`` until the last strip has finished, for the sweep hold of
section `Sweep length`_. Its fields come from the sun word and are listed
below.

.. list-table:: Sweep word fields
   :header-rows: 1
   :widths: 18 82

   * - Field
     - Meaning
   * - ``axis``
     - 0 for along-track rays (the major coordinate is the window
       position), 1 for across-track rays (the major coordinate is the
       column).
   * - ``major_dec``
     - The major coordinate decreases along the ray.
   * - ``minor_dec``
     - The minor coordinate decreases along the ray.
   * - ``slope``
     - Minor steps per major step, unsigned Q0.7 (0 to 127/128).
   * - ``frac0``
     - Start value of the minor accumulator, unsigned Q0.7.
   * - ``d``
     - Height drop per step in metres, 11 bits.

For both axes the minor offset after ``n`` major steps is::

    q(n) = floor((frac0 + n * slope) / 128)

Along-track rays
----------------

A strip runs 64 rays, one from each local start column ``c0``. Each ray
takes 32 steps, ``s = 0`` to 31. Its window position and column are::

    w(s) = (31 + s) mod 32          if not major_dec   (31, 0, 1, ..., 30)
    w(s) = 31 - s                   if major_dec       (31, 30, ..., 0)
    c(s) = (c0 + q(s)) mod 64       if not minor_dec
    c(s) = (c0 - q(s)) mod 64       if minor_dec

Every ray starts at the excluded slot, so it starts with no horizon.
Lane ``i`` of group ``g`` runs ray ``c0 = LANES * g + i`` in cycles
``32g + s``. The lanes of a group stand on adjacent columns, so they read
different banks.

When ``c(s)`` wraps (63 to 0 when the minor coordinate increases, 0 to 63
when it decreases), the ray has left the strip. Before step ``s`` the lane
sends its ``M`` to the downwind neighbour and takes ``M`` from the upwind
neighbour, whose lane ``i`` is then handing over the ray that enters this
strip. Downwind is south (strip ``k+1``) when the minor coordinate
increases and north (strip ``k-1``) when it decreases.

Across-track rays
-----------------

The swath has 32 rays, ``j = 0`` to 31, and every ray crosses all four
strips. In a strip each ray takes 64 steps, ``s = 0`` to 63. With ``u``
the strip's upwind order (``k`` when ``major_dec`` is 0, ``3-k`` when it is
1), the global step is ``S = 64u + s`` and::

    c(s) = s                        if not major_dec
    c(s) = 63 - s                   if major_dec
    w    = (j + q(S)) mod 32        if not minor_dec
    w    = (j - q(S)) mod 32        if minor_dec

At ``s = 0`` the lane takes ``M`` from ray ``j`` of the upwind neighbour,
and after ``s = 63`` it sends ``M`` downwind. Lane ``i`` runs rays
``j = i + LANES * g`` in order of ``g``, and starts ``i`` cycles after its
strip, so the lanes again read different banks. Because ``slope`` is below
1, a ray moves at most one position per step and always passes through
position 31 when it wraps.

Hand-off and strip skew
-----------------------

The hand-off carries one running maximum per lane in each direction. The
sender registers it and the receiver registers it again, so the hand-off
depth ``HD`` is 2 cycles, within the limit of 4. The top adds only wires.
Each strip derives its position from ``strip_id`` and delays its own start
after ``sun_start`` by its skew.

.. list-table:: Strip skew
   :header-rows: 1
   :widths: 20 40 40

   * - Axis
     - Upwind order ``u``
     - Start after ``sun_start``
   * - Along-track
     - ``k``, or ``3-k`` if ``minor_dec``
     - ``u * HD`` cycles
   * - Across-track
     - ``k``, or ``3-k`` if ``major_dec``
     - ``u * (64 + HD)`` cycles

With ``HD`` = 2 the skew is ``2u`` cycles along track and ``66u`` across
track.

The upwind end strip receives no horizon (``M = 0``) and the downwind end
strip drops its outgoing maxima. The end strips' unused hand-off inputs are
tied to 0 in the top.

Reference form
--------------

The reference model states the sweep as paths over the whole swath of 256
global columns and 32 window positions, without strips or lanes. An
across-track ray is a straight path over the 256 columns. An along-track
ray follows global column ``g(s) = g0 + q(s)`` (or ``g0 - q(s)``) over the
32 steps, leaves the swath when ``g`` falls outside 0 to 255, and a ray that
enters the swath at its upwind edge starts with ``M = 0`` at its first post.
The running-maximum rule, including position 31, is the same. The strips
and lanes must give exactly the bits of this path form.

Shadow capture and schedule
---------------------------

A lane that visits a post at window position 15 writes its shadow bit into
bit ``c`` of the strip's 64-bit next shadow row. Every post of position 15
is visited exactly once per sweep. The classifier reads the current shadow
row at bit ``b / 8`` (bit 63 for beats past 511), and the next row becomes
current when the row-start beat reaches the classifier.

.. list-table:: Sweeps of a scene
   :header-rows: 1
   :widths: 22 26 16 36

   * - Sweep
     - Starts at
     - ``Dbase``
     - Captures
   * - Priming
     - the accepted scene start: ``sun_start`` leaves the top 4 cycles after
       the cycle in which the ``clk`` side accepts it, so for 3 cycles
       ``STATUS`` shows priming with sweep busy 0
     - 0
     - DEM row 15, pixel row 0
   * - Pixel row ``R``
     - the first ``in_sol`` of line ``8R+1``
     - ``R+1``
     - DEM row ``R+16``, pixel row ``R+1``

The priming sweep uses line 0's sun word, and the sweep of pixel row ``R``
uses line ``8R+1``'s. A sweep starts only once the hold of the previous
one has ended. If the previous hold is still running when line ``8R+1``
starts (which can only follow short lines), the new sweep waits for it, and
a later start replaces a waiting one. The waiting sweep starts in the first
cycle after the hold, in which ``STATUS`` shows sweep busy 0, with ``Dbase``
``R+1`` and line ``8R+1``'s sweep word. If a line ``8R'+1`` of a later row
starts in that same cycle, its own sweep starts then and the waiting one is
dropped.


Bank arbitration
================

Each bank serves one user per cycle, by fixed priority. The sweep never
stalls, and the corrector and the loader never share a cycle with a sweep.

.. list-table:: Bank users
   :header-rows: 1
   :widths: 10 22 68

   * - Priority
     - User
     - When it has the banks
   * - 1
     - MBIST collar
     - While ``bist_en`` is 1. MBIST then owns all four banks.
   * - 2
     - Sweep
     - From the strip's own start until its last lane has finished.
   * - 3
     - Corrector fill
     - At the start of line ``8P``, 64 reads in consecutive cycles. Posts
       0 and 1 of the next row are read once at each sweep start, before
       the lanes take the banks.
   * - 4
     - Loader
     - At any other time. ``dem_ready`` is 0 while one of the users above
       holds the banks.

The fill starts 2 cycles after the line-start beat of line ``8P`` reaches
the strip's input register. It reads posts 2 to 63 and then posts 0 and
1, one per cycle, and writes their illumination fields (``nx``, ``ny``,
``nz`` and ``c``, 48 bits) into the 64-entry row copy. The beats of line
``8P`` take posts 0 and 1 from the two registers that were read at the
sweep start and the other posts from the copy. Lines ``8P+1`` to ``8P+7``
read the copy alone. The corrector's row is slot ``(B + 15) mod 32`` with
``B`` of the latest sweep, which is DEM row ``P+15``.

The write enable, index and data are registered once more before they
reach the 64 entries, so a post is in the copy 5 cycles after its read
goes to the bank. The copy is read in two registered levels, first one
entry of each of eight groups of eight and then the group, with the index
taken from the registered beat count. The fill moves one post per cycle
and the beats one post per 8 cycles, so each post is written before it is
read. Post 2 is the tightest case, written 6 cycles before the copy is
read for it.

The fill and the sweep must not meet, so the line-start beat of a line
``8P`` must not reach a strip sooner after a sweep start than the strip's
ports allow (the *Snow and Cloud Discriminator Interface* document, section
Strip timing). Where they meet on a bank, the sweep keeps the bank and the
fill waits for it. The sweep is then unchanged, but posts of line ``8P``
may reach the copy after the beats that need them. The sweep of pixel row
``R`` starts at line ``8R+1`` and the next fill at line ``8R+8``, seven
lines later, so at full line rate the fill comes 3,584 cycles after the
sweep start. Only short lines can bring
it sooner, and their outputs are not specified (section `Behaviour at
errors`_).


Illumination corrector
======================

The corrector applies a C-correction to the three reflectance bands. All
quantities are integers. The normal (``nx``, ``ny``, ``nz``) and the sun
vector (``sx``, ``sy``, ``sz``) are signed Q1.10, ``c`` is unsigned Q2.10
and the bands are unsigned 12-bit. For each pixel::

    dot  = nx*sx + ny*sy + nz*sz          signed and exact
    cosi = dot >>> 10                     arithmetic shift, rounds down
    den  = clamp(cosi + c, 128, 4095)
    r    = floor(2^20 / den)              256 to 8192
    num  = clamp(sz + c, 0, 4095)
    f    = min(4095, (num * r) >> 10)     Q2.10
    gc   = min(4095, (green * f) >> 10)
    nc   = min(4095, (nir * f) >> 10)
    sc   = min(4095, (swir * f) >> 10)

The factor ``f`` is ``(cos z + C) / (cos i + C)``. The lower clamp on
``den`` limits ``f`` on faces turned away from the sun. The sun vector is
that of the pixel's own line.

Saturation test
---------------

Release 1.1 tests the raw bands for the sensor's full scale. A sample at
full scale no longer measures the reflectance, so the NDSI and NIR tests
mean nothing for its pixel, and bright snow and cloud are where the green
and NIR bands saturate. The post pick stage makes the test on the beat
from the strip's input register, beside the cold test::

    sat_t = (green == 4095) or (nir == 4095) or (swir == 4095)

Green, NIR and SWIR are lane bits [11:0], [23:12] and [35:24] as they
arrive. The thermal band is not tested. A corrected band that the factor
clips to 4095 does not make a pixel saturated, since only the raw samples
count.

The saturated bit is registered beside the cold bit of each stage and
travels with the beat as the cold bit does. It passes the post pick stage,
the three dot-product stages, the clamp, the six reciprocal stages, the
two factor stages, the two band-product stages and the classifier's two
test stages, 17 flops in each strip. At the class register it selects
code 5 (section `Classifier`_). The latency stays 23 cycles, and no
register, port or threshold is added.


Classifier
==========

The classifier uses the corrected bands, the raw thermal band, the
thresholds of the pixel's own line (``THR_NDSI``, ``THR_NIR``, ``THR_COLD``
and ``THR_BRIGHT``), the post's shadow bit and, from release 1.1, the
saturated bit from the corrector::

    ndsi_t   = (gc + sc != 0) and ((gc - sc) * 1024 > t_ndsi * (gc + sc))
    nir_t    = nc > t_nir
    cold_t   = thermal < t_cold
    bright_t = gc > t_bright

    code = 5   if sat_t                            saturated (release 1.1)
           1   else if ndsi_t and nir_t and cold_t snow
           2   else if bright_t and cold_t         cloud
           3   else if ndsi_t and not nir_t        water
           4   else if bright_t and not cold_t     bright warm surface
           0   otherwise                           land

    class = {shadow, code[2:0]}              release 1.0 and 1.1
    class = {shadow and not sat_t, code[2:0]}  release 1.2

The NDSI test is a signed compare of exact products, so no division is
needed. ``t_ndsi`` is signed Q1.10 and the other thresholds are unsigned.
Each output lane carries the class, ``gc`` and ``nc``.

Release 1.0 has no saturated code and starts the selection at snow, so a
saturated pixel gets one of codes 0 to 4. In release 1.1 code 5 comes
ahead of every other code. The shadow bit, ``gc`` and ``nc`` of a
saturated pixel are the same as in release 1.0. Codes 6 and 7 are unused
in every release. The 1.0 class logic stays in place in release 1.1, and
three gates between its output and the D pins of the code's flops force
code 5 when the saturated bit is set. Release 1.2 gives a saturated pixel
shadow bit 0, so its class is 0x5: a sample at full scale is directly lit,
while the shadow bit belongs to a post of 8 x 8 pixels, and the
compressor's class table has one saturated entry. A spare multiplexer
ahead of the shadow bit's register makes the change (section `Release 1.2
patch`_).


Scene control
=============

You start a scene by writing ``CTRL.START``. The write is accepted only if
no scene runs, no sweep word is held (``STATUS`` sweep busy is 0), MBIST is
idle, table 0 of the sun tables is loaded, and at least 31 DEM rows are
complete once every DEM write accepted before the start has left the loader
queue. The sequencer then runs the priming sweep
and sets the ready bit when it ends. Beats sent before ready are dropped
and set ``EARLY``.

After ready every ``in_sol`` beat starts a line, and the line index ``L``
counts from 0. Line ``L`` takes its sun word from table ``(L / 512) mod 2``
at index ``L mod 512``. The sequencer reads line ``L+1``'s word during line
``L``. A table becomes active at the ``in_sol`` of the last line of the
segment before its own, when its first word is read, and stops being
active at the ``in_sol`` of the last line of its own segment. When a table
stops being active its loaded flag clears, and you may then load it with
the segment after next. A scene of ``N`` pixel rows (``8N`` lines) needs
DEM rows 0 to ``N+30``, because the sweep in the last pixel row reads row
``N+30`` although no line uses its result.

You end a scene by writing ``CTRL.END``. The scene then stops at once:
ready and priming clear, the line index returns to 0, no further sweep
starts, all 32 slots become free (``W``, ``C`` and ``Dbase`` return to 0),
the loader queue is discarded, both sun tables become unloaded and table 0
becomes active. A sweep already under way runs to its end, because the
strips have no abort, and its result is never used. ``STATUS`` shows sweep
busy until the sequencer releases the sweep word (section `Sweep length`_),
and a memory test requested in that time waits for the release, and shows
as busy meanwhile. Beats already in the pipeline leave the block normally.
The next scene starts from the same state as after ``rst_n``, apart from
the thresholds, the error bits and the MBIST result.


Behaviour at errors
===================

The block never stalls the pixel stream and never holds the AXI write
channel for longer than the loader queue stays full or the master holds
``s_axi_bready`` low. Errors set sticky bits
in the ``ERROR`` register or are answered with SLVERR.

.. list-table:: Errors
   :header-rows: 1
   :widths: 26 56 18

   * - Condition
     - What the block does
     - Reported by
   * - Short line (a new ``in_sol`` before 512 beats)
     - Every beat is classified and leaves with the fixed latency. The
       corrector fill of a line ``8P`` always ends after its 64 reads,
       however short the line. From the short line until the second pixel
       row that starts after the last short line, corrected values, shadow
       bits and classes are not specified.
     - ``LINE_LENGTH``
   * - Long line (beats past 511) or ``in_eol`` at another beat
     - Beats past 511 use post 63. The line is otherwise classified
       normally.
     - ``LINE_LENGTH``
   * - Beat before the first ``in_sol`` after ready
     - The beat is dropped.
     - ``LINE_LENGTH``
   * - Beat before ready
     - The beat is dropped.
     - ``EARLY``
   * - Beat while MBIST runs
     - The beat is dropped.
     - ``MBIST_BEAT``
   * - Sun underrun (a table becomes active while unloaded)
     - The table still becomes active. Each line of its segment keeps the
       last good sun word. You cannot load the table while it is active,
       so you should end the scene.
     - ``SUN_UNDERRUN``
   * - DEM underrun (row ``Dbase+30`` not complete at a sweep start)
     - The sweep runs anyway on whatever the slots hold. Shadow bits of
       that pixel row are not specified. If DEM row ``P+15`` is not
       complete when the sweep before pixel row ``P`` starts, the
       corrected values of pixel row ``P`` are not specified either.
     - ``DEM_UNDERRUN``
   * - DEM write to a full ring
     - Nothing is queued.
     - SLVERR
   * - Sun write to the active table during a scene
     - Nothing is written.
     - SLVERR
   * - DEM or sun write while MBIST runs
     - Nothing is written or queued.
     - SLVERR
   * - MBIST request while a scene runs
     - The test is refused and the memories are not touched. The TAP
       reports done 1, refused 1 and fail bits 0, and ``STATUS`` bits [4]
       and [5] and ``MBIST_FAIL`` are unchanged.
     - TAP ``refused`` bit
   * - ``CTRL.START`` while a scene runs, a sweep word is held, MBIST
       runs, rows are missing or sun table 0 is unloaded
     - Nothing changes.
     - SLVERR

A DEM underrun is judged from the complete-row count before any mark that
leaves the queue in the same cycle as the sweep start.


Clocking
========

.. list-table:: Clocks
   :header-rows: 1
   :widths: 12 16 20 52

   * - Clock
     - Frequency
     - Source
     - Relation and content
   * - ``clk``
     - 120 MHz (8.333 ns)
     - Port, west edge at mid-height
     - Main clock. Everything except the register file and the TAP. The
       strips have ``clk`` only.
   * - ``aclk``
     - 60 MHz (16.667 ns)
     - Port, north edge, divided from ``clk`` by the chip
     - Synchronous to ``clk``, with its rising edges on every second rising
       edge of ``clk``. The register file only.
   * - ``tck``
     - 10 MHz (100 ns)
     - Port, north edge
     - Asynchronous. The TAP only.

Paths between ``aclk`` and ``clk`` are timed as paths between related
clocks, with no synchronizer. A ``clk`` event that the ``aclk`` side must
see is held for two ``clk`` cycles. Setup and hold are met at the slow
corner (1.08 V, 125 C) with 5% OCV and with 250 ps setup and 50 ps hold
uncertainty. Hold is also met at the fast corner.

The ``tck`` crossings use two-flop synchronizers. The MBIST start is a
four-phase handshake. The TAP raises a request level and holds it until it
sees done. The ``clk`` side starts the test, raises done at its end, and
lowers done when it sees the request fall. The TAP copies the status into
its own registers when the synchronized done rises.

Clock structure
---------------

A top-level trunk runs from the ``clk`` pin along the west column to each
strip's ``clk`` pin on the strip's west edge. It is routed by a non-default
rule at twice the layer's minimum width and spacing. Each strip has its own
tree along its length, and the top's tree is balanced against the insertion
delay that the strip's timing view gives. The clock pin of each SRAM is
taken from the tree about 0.5 ns ahead of the registers around it. This
helps the read path and the SRAM's input hold (about 1.05 ns on ``A_DIN``
and 0.85 ns on ``A_ADDR`` at the slow corner), and delay cells cover the
rest. ``aclk`` has a small tree in the north band, and ``tck`` one at the
TAP.

A trunk net passes the width rule when every piece of it is at least twice
the layer's minimum width, except the pin access. The router draws its
access to a cell or macro pin at the pin's own width, whatever rule the net
carries, and its path to the pin can take two or three such pieces: one on
the pin and a jog or two beside it, which need not touch the pin. A piece
therefore counts as pin access when it is at most 4 um long, lies wholly
within 4 um of one of the net's cell or macro pins (about eight Metal2
tracks), and touches that pin or, on its own layer, another piece already
counted as the pin's access. A narrow piece that is joined to the pin only
through a wide span is judged. Such pieces are listed apart and not judged. The six narrow pieces
of runs/top-eco-03 all lie so beside an input pin of the trunk's delay cells
or buffers; on a trial route of the top, one was a 0.20 x 0.68 um jog
0.05 um below the input pin of ``clk_trunk_buffer_delay16131``. With the
distance set to 0 um (``PIN_ACCESS_UM=0``), the check fails on both. Vias are not judged, and the block's own ``clk`` port is
not counted as a pin, so a narrow piece there fails.

Strip port budgets
------------------

Every strip port is launched or captured by a register in the top or in
the neighbouring strip. The strip's constraints give each port group an
inside share of the period, counted from the strip's mean clock arrival,
and the top gets the rest. The strip is timed against its share less the
250 ps setup uncertainty, so a strip that meets its shares and a top whose
delays stay within its own shares fit the period together. A hand-off
crosses two strips and a channel. Each strip keeps 24% for its side, and
the top's wire between them gets the remaining 52%.

The top's delay counts from the strip's mean clock arrival, which lies
2.337 ns behind the strip's ``clk`` pin at the slow corner (runs/strip-eco-02).
For an input, it is the time from that mean arrival to the data's arrival
at the strip pin, so it holds the launching register's clock offset. For an
output, it is the wire and cells from the strip pin to the capturing
register, that register's setup, and the mean arrival less the register's
clock arrival. For a hand-off, it is the wire from pin to pin plus the
difference of the two strips' clock pin arrivals. The strip's inside delay
in its view is the clock-to-output less 2.337 ns for an output and the
setup constraint plus 2.337 ns for an input.

The table gives the worst of every group over the four strips, measured on
the routed top of runs/top-eco-03 at the slow corner in ``func``, with the
strip's slow view of runs/strip-eco-02. These views were made when every
port had a 65% inside share. The top's wires were extracted again from its
final database as its sign-off extracts them, since the saved extraction
predates the ECO. The script ``scripts/port_budget.tcl`` at commit 8d39e0c
made the figures, and the total is the inside delay plus the top's, against
8.083 ns.

.. list-table:: Strip port budgets at 8.333 ns (slow corner, runs/top-eco-03)
   :header-rows: 1
   :widths: 24 8 13 11 22 22

   * - Ports
     - Dir.
     - Inside share
     - Top's share
     - Top's worst delay
     - Worst total, fits
   * - ``px_*``
     - in
     - 40%, 3.333 ns
     - 5.000 ns
     - 4.239 ns (``u_strip3``)
     - 5.878 ns, yes
   * - ``sun_*``
     - in
     - 40%, 3.333 ns
     - 5.000 ns
     - 4.599 ns (``u_strip3``)
     - 6.751 ns, yes
   * - ``dem_valid``, ``dem_slot``, ``dem_col``, ``dem_data``
     - in
     - 40%, 3.333 ns
     - 5.000 ns
     - 4.181 ns (``u_strip3``)
     - 6.217 ns, yes
   * - ``cfg_thresh``
     - in
     - 40%, 3.333 ns
     - 5.000 ns
     - 4.166 ns (``u_strip3``)
     - 6.362 ns, yes
   * - ``bist_*`` inputs
     - in
     - 40%, 3.333 ns
     - 5.000 ns
     - 4.891 ns (``u_strip3``)
     - 6.755 ns, yes
   * - ``rst_n``
     - in
     - 40%, 3.333 ns
     - 5.000 ns
     - 2.041 ns (``u_strip3``)
     - 3.883 ns, yes
   * - ``scan_en``, ``scan_in``
     - in
     - 40%, 3.333 ns
     - 5.000 ns
     - 5.967 ns (``u_strip3``), over
     - 7.379 ns, yes
   * - ``cl_*``
     - out
     - 30%, 2.500 ns
     - 5.833 ns
     - 3.253 ns (``u_strip1``)
     - 3.715 ns, yes
   * - ``dem_ready``
     - out
     - 15%, 1.250 ns
     - 7.083 ns
     - 6.207 ns (``u_strip3``)
     - 8.411 ns, no
   * - ``bist_fail``
     - out
     - 30%, 2.500 ns
     - 5.833 ns
     - 2.898 ns (``u_strip3``)
     - 4.261 ns, yes
   * - ``scan_out``
     - out
     - 30%, 2.500 ns
     - 5.833 ns
     - 5.190 ns (``u_strip3``)
     - 6.480 ns, yes
   * - ``hn_*``, ``hs_*``
     - out to in
     - 24%, 2.000 ns a side
     - 4.333 ns
     - 0.224 ns (``u_strip2``)
     - 2.627 ns, yes

The top's delay exceeds its share in one group. The scan inputs reach
``u_strip3`` (``scan_in[1]``) 5.967 ns after its mean clock arrival, against
a share of 5.000 ns. Scan data is captured only in ``shift``, but ``func``
times these ports at the full rate. The one total that misses the period is
``dem_ready``, at 8.411 ns (the top's setup miss of 0.328 ns in
runs/top-eco-03). The top's part of it, 6.207 ns, is within its share, and
the strip's view gives 2.204 ns inside against the new share of 1.250 ns,
so the miss lies in the strip until its view is made with the register at
the pin. Some pins carry no timed path: ``strip_id`` (tied), ``scan_en``
(held at 0 in ``func``), the end strips' outer hand-off pins and the class
markers of ``u_strip1`` to ``u_strip3`` (left open by the top).


Resets
======

Each clock domain has its own active-low reset. Each is asserted
asynchronously and released through ``scd_reset_sync``. The synchronized
reset rises on the second rising edge of its clock after the reset pin
rises, so the domain's logic first runs on the third edge. The
strips take a synchronous ``rst_n`` from a two-stage register pipeline in
the top, so no asynchronous reset crosses a partition boundary, and they
leave reset two ``clk`` edges after the top. An ``aclk`` register that
feeds the ``clk`` domain takes a reset whose assertion passes two ``aclk``
flops too, so that an ``aclk`` reset never presents a half-cleared word to
the ``clk`` domain and one settled value masks the commands on the ``clk``
side.

.. list-table:: Resets
   :header-rows: 1
   :widths: 12 14 74

   * - Reset
     - Minimum length
     - What it does alone
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Clears the whole ``clk`` domain: the pixel pipeline (no output beat
       follows), the sequencer (no scene, all 32 slots free, both sun
       tables unloaded, line index 0), the loader queue, the MBIST
       controller, the strips, the threshold copy (to the reset values)
       and the error bits. From the moment ``rst_n`` falls, ``out_valid``,
       ``out_sol`` and ``out_eol`` are 0, and from the first ``aclk`` edge
       after it the register file holds ``s_axi_awready`` and
       ``s_axi_wready`` low. Reads are answered, and a write that reaches
       the ``clk`` side while it is in reset gets SLVERR and is not
       applied. ``rst_n`` lowers the memory test's done and clears
       ``STATUS`` bits [4] and [5] and ``MBIST_FAIL``, but it keeps the
       refused and fail words that the TAP copies, so a TAP that has
       already sampled done reports the refusal or result of the test
       that raised it. A TAP request that is still raised when ``rst_n``
       ends starts a new test.
   * - ``aresetn``
     - 4 ``aclk`` cycles
     - Clears the register file: thresholds to their reset values,
       ``DEM_POS`` and ``SUN_ADDR`` to 0, the staged ``DEM_LO`` and
       ``SUN_LO`` words to 0, pending responses dropped, all channels idle.
       Apart from this reset, ``DEM_LO`` and ``SUN_LO`` keep their value
       until the next write to them. After ``aresetn``, ``DEM_HI`` and
       ``SUN_HI`` are answered SLVERR and change nothing until the matching
       low word is written again. The ``clk`` domain runs on. Its threshold
       copy takes the reset values at the next ``in_sol``.
       A DEM or sun write accepted before the reset is completed in full
       on the ``clk`` side or not at all, never as half a post.
   * - ``trst_n``
     - 2 ``tck`` cycles
     - Puts the TAP in Test-Logic-Reset with IDCODE in the instruction
       register and clears the MBIST request and the TAP's copies of done,
       refused and fail. The TAP stays in
       Test-Logic-Reset for the first two rising edges of ``tck`` after
       ``trst_n`` rises, so hold TMS at 1 for those two edges. A test
       under way completes on the ``clk`` side, and its result stays
       readable over AXI4-Lite but is not copied to the TAP.

The lengths cover the two-flop release, the strips' reset pipeline and
enough ``aclk`` edges for the register file to see a ``clk`` reset. No port
accepts a transfer while the logic behind it is in reset (the *Snow and
Cloud Discriminator Interface* document, section Resets at the ports, gives
each port's behaviour). In ``test_mode`` the reset synchronizers pass the
reset pins straight through, so the tester controls every reset.


Modes and scan
==============

.. list-table:: Timing modes
   :header-rows: 1
   :widths: 15 85

   * - Mode
     - Conditions
   * - ``func``
     - All clocks at their functional rates.
   * - ``shift``
     - Scan shift at 25 MHz on ``clk`` and ``aclk``, with ``test_mode`` at
       1. ``scan_en`` is timed against its port budget.
   * - ``mbist``
     - 120 MHz with the memory test running.

Every flop except the TAP's own is on a scan chain. The TAP flops are left
off because the TAP is the access to test, and the TAP simulation tests
them. ``clk`` and ``aclk`` flops are on separate chains, so no chain
changes clock. Clock gates are forced open during shift. The top brings
every chain to ``scan_in`` and ``scan_out`` (the *Snow and Cloud
Discriminator Interface* document, section Scan ports).

A strip has 7,295 flops, 3,072 of them in the row copy's entries. They
form eight chains of about 912 flops each, so a shift takes about 37 us
at 25 MHz. The strip has no ``test_mode`` port, since nothing in it needs
one. Its reset is synchronous and comes from the top, and its clock gates
take ``scan_en`` as their test enable. The top's own flops (2,420 at
synthesis, the TAP's included) form three ``clk`` chains and one ``aclk``
chain. No chain exceeds the limit of about 1,000 flops. Release 1.1
stitches its new flops and spare flops into the chains of their nearest
neighbours, so several chains grow by a few flops each (section
`Chain lengths`_).


Floorplan
=========

The outline is a rectangle of about 1.6 to 1, long side west to east. It
was fixed at RTL freeze (the RTL of commit e623c46) from 52% partition
utilization (standard cells and macros over the partition's core): the
strip is 4,434.24 x 623.70 um and the block 4,684.80 x 2,971.08 um, an
aspect ratio of 1.577. After freeze, an RTL change needs a reason from a
report, a review or a failing test, recorded with the runs. The
four strips are stacked north to south at the same x, ``u_strip0``
northmost, because the hand-off runs between neighbouring quarters of the
line. Each strip takes its pixel lane at its own west edge and gives its
class lane at its own east edge, so no pixel crosses the die in the top.

Strip size
----------

The strip's width is set by its bank row. The four banks
(784.48 x 191.34 um each) stand in one row along the strip's north edge,
orientation R0, with their pins facing south to the logic. The first bank
starts 28.8 um from the strip's west edge and the banks stand 24 um apart,
each inside a 12 um keep-out that holds no rows, so the row ends at
x = 3,238.72 um. The lanes, shadow rows, classifier and hand-off pins sit in
the 946 um east of it, and the pixel pipeline runs west to east beneath it.

The core follows from 52% utilization of cells and banks over the core.
The re-pipelined strip places 817,258 um² of cells beside the banks'
600,410 um², 1,417,668 um² in all, which needs a core of 2,726,200 um².
Its shape keeps the block of four strips near 1.6:1, so the core is
4,424.64 x 616.14 um (163 rows, 52.0%) and the strip 4,434.24 x 623.70 um.
The first outline, 4,184.64 x 585.90 um, was derived from the netlist
before the corrector was re-pipelined and was filled to 59%.

Top size
--------

.. list-table:: Floorplan regions
   :header-rows: 1
   :widths: 18 24 58

   * - Region
     - Size
     - Contents
   * - North band
     - full width x 325.08 um
     - DEM loader, register file (AXI4-Lite pins on the north edge from
       its west end), MBIST controller and TAP (north edge, east of the
       AXI4-Lite pins), the sun SRAMs and sequencer at the east end, north
       supply bars.
   * - West column
     - 150.24 um wide
     - Ingress, the broadcast buses (``sun_*``, ``dem_*``, ``cfg_*``,
       ``bist_*``) running south, the reset pipeline and the clock trunk.
   * - Strips
     - 4 x (4,434.24 x 623.70 um)
     - ``u_strip0`` to ``u_strip3``, north to south.
   * - Channels
     - 3 x 30.24 um
     - Hand-off nets only, straight north to south. The limit is 40 um.
   * - East column
     - 100.32 um wide
     - Egress and the output pins.
   * - South band
     - full width x 60.48 um
     - South supply bars.

The die is therefore 150.24 + 4,434.24 + 100.32 = 4,684.80 um wide and
325.08 + 4 x 623.70 + 3 x 30.24 + 60.48 = 2,971.08 um high, an aspect ratio
of 1.577. Widths are multiples of the 0.48 um site and heights of the
3.78 um row. The top's own cells (0.16 mm² at synthesis, about 0.21 mm²
with scan flops) and the two sun SRAMs (0.30 mm²) fill about 21% of the
2.45 mm² outside the strips and channels.

The sun SRAMs stand at the east end of the north band. At its west end
they blocked Metal1 to Metal4 over most of the band's height, and about
270 nets between the west column and the loader, register file and memory
test had to pass a 75 um gap beneath their pins: global routing of the top
then overflowed, while with the SRAMs at the east end it ends with none
(run records top-grt-01 and top-grt-02).

Pins
----

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 22 16 62

   * - Edge
     - Signal pins
     - Placement
   * - Top, west
     - 229
     - Lane ``k`` of ``in_data`` at strip ``k``'s latitude, the markers and
       ``in_tag`` at mid-height, ``clk`` at mid-height.
   * - Top, east
     - 147
     - Lane ``k`` of ``out_data`` at strip ``k``'s latitude, the markers
       and ``out_tag`` at mid-height.
   * - Top, north
     - 187
     - AXI4-Lite with ``aclk`` and ``aresetn`` (108), TAP (5), scan (74).
   * - Strip, west
     - 288
     - Pixel lane, the broadcast buses, ``clk``, ``rst_n``, ``strip_id``
       and scan.
   * - Strip, east
     - 31
     - Class lane.
   * - Strip, north and south
     - 136 each
     - Hand-off, at the east end beyond the bank row, so hand-off nets
       never cross a bank or its straps.

At the Metal3 pitch of 0.42 um the strip's west pins need about 120 um of
its 586 um edge, and the 136 hand-off nets need about 65 um of Metal2 or
Metal4 tracks across a channel.

Every hand-off input is buffered by a ``sg13g2_buf_4`` in the row beside
its pin, and every hand-off output is driven by a ``sg13g2_buf_8`` there,
so the channel sees a few femtofarads and a strong edge instead of the
strip's own wire. The registers behind ``dem_ready``, ``bist_fail`` and the
class lane's outputs stand beside their pins, and the strip's wire lies
ahead of them. ``dem_ready`` leaves its register in the bank row 2.3 mm
from its pin otherwise, and the DEM loader behind it in the top needs most
of the period.


Power grid
==========

All power figures are at 1.25 times the power of the peak workload. That
workload is the testbench's sustained run, a full-swath snow scene over
steep terrain with a DEM reload under way, and its power window is the
busiest interval, a sweep with full pixel traffic. Static drop and current
density are therefore judged at the highest sustained current and not at a
DEM-row average.

IR-drop budget
--------------

The requirement allows 2% of 1.2 V (24 mV) per rail at 1.25 times the
workload's power. Drop scales with current, so sign-off, which measures at
the workload's own power, is held to 2% / 1.25 = 1.6% (19.2 mV). The drops
of the two levels add, so the budget is shared out as follows.

.. list-table:: IR-drop shares (at the workload's power)
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Share
     - Path
   * - Top
     - 1.0% (12 mV)
     - From the taps to the strips' TopMetal1 pins.
   * - Strip
     - 0.6% (7.2 mV)
     - From its TopMetal1 pins to its cells. The path is short, so it
       takes the smaller share.

In the sweep window with four lanes, the 16 banks read on every cycle
(about 130 mW at the typical corner) and the logic adds about 80 mW. The
grid and taps are sized for a workload power of 300 mW, 250 mA per rail
(312 mA at 1.25 times), until the first workload power run replaces this
estimate.

Structure
---------

- A strip has Metal1 followpins, Metal5 straps east to west, and TopMetal1
  straps north to south, 2.4 um wide at a pitch of 39.9 um per rail, which
  are its supply pins. A cell's Metal1 rail therefore runs at most 20 um to
  a via stack. The Metal5 straps cross the banks'
  Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins and join them with Via4
  arrays.
- The top lays TopMetal2 straps north to south over the strips' TopMetal1
  straps, 4.8 um wide at the strip's pitch and offset, joined along the
  overlap.
- In the north and south bands, which the top owns on every layer, a
  24 um TopMetal1 bar per rail and band runs east to west under the taps
  and joins every TopMetal2 strap of its rail, so all taps share the
  load.
- The top's own logic areas get Metal1 followpins with Metal5 and
  TopMetal1 straps.
- In release 1.3's top the north band's rows stop at a cell-free column of
  three sites once a strap pitch, a quarter pitch east of each VDD strap,
  and the band's Metal1 rails are cut there wherever both sides keep a via
  stack of their supply, so no band rail joins two stacks of its supply
  (the rails would otherwise carry part of the strips' current between
  TopMetal1 straps at different voltages; runs/current-density-02).

Supply enters at five TopMetal2 taps per rail, on the north and south
edges: VDD three north and two south, VSS two north and three south,
interleaved along x. Each tap is 24 um wide with a full TopVia2 array to
its bar.

A resistance estimate made for the first grid design (TopMetal2 straps
30 um wide at a 100 um pitch per rail, a 100 um north bar, a 25 um south bar
and the strips' current spread evenly) gave about 5 mV of the top's 12 mV. The
grid as laid out has less TopMetal2 (4.8 um per rail every 39.9 um, about
two fifths of that width), so this estimate does not carry over, and the
top's IR run gives the figure. The same estimate
shows that the taps do not share evenly. The north VSS taps carry about
70 mA each at the workload's power, 89 mA at 1.25 times, against 62 mA for
an even share.

Current density
---------------

Current density is judged from the sign-off current files at 1.25 times
the workload current, against 70% of half of the technology LEF's DC limit
(the limit for a 15-year orbit at 110 C junction).

.. list-table:: Current-density limits
   :header-rows: 1
   :widths: 30 25 45

   * - Layer
     - LEF limit
     - Limit used (35% of LEF)
   * - Metal1
     - 1 mA/um
     - 0.35 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
     - 0.7 mA/um
   * - Via1 to Via4
     - 0.4 mA per cut
     - 0.14 mA per cut
   * - TopVia1
     - 1.4 mA per cut
     - 0.49 mA per cut
   * - TopMetal1
     - 15 mA/um
     - 5.25 mA/um
   * - TopVia2
     - 10 mA per cut
     - 3.5 mA per cut
   * - TopMetal2
     - 16 mA/um
     - 5.6 mA/um

The places at risk are the taps and the banks' Via4 arrays. A 24 um tap
carries 134 mA on TopMetal2 against the 89 mA estimated, and needs at least
26 TopVia2 cuts. A bank draws about 12 mA at 1.25 times, so each rail needs
at least 87 Via4 cuts into each bank's pins.


Sizes and margins
=================

Sweep length
------------

An along-track sweep takes exactly ``64/LANES`` groups of 32 steps in a
strip, and an across-track sweep ``32/LANES`` groups of 64 steps plus the
lane offsets. In both cases every lane takes exactly ``2048/LANES`` steps,
512 at four lanes, and a strip's own sweep takes ``2048/LANES`` cycles,
plus ``LANES - 1`` across track. The sequencer holds the sweep word, and
``STATUS`` shows sweep busy, for a fixed number of cycles from the cycle in
which ``sun_start`` leaves the top. It covers the strip skews and 8
pipeline cycles in the strip (input register 1, sweep start 2, lane read 4,
update 1).

.. list-table:: Sweep hold
   :header-rows: 1
   :widths: 30 40 15 15

   * - Axis
     - Hold (cycles)
     - ``LANES`` = 4
     - ``LANES`` = 2
   * - Along track
     - ``2048/LANES + 3 * HD + 8``
     - 526
     - 1,038
   * - Across track
     - ``2048/LANES + 3 * (64 + HD) + LANES + 8``
     - 722
     - 1,232

The across-track hold is the sweep bound used below, with ``HD`` = 2. A
sweep starts at line ``8R+1`` and must end before line ``8R+8``, where the
shadow rows swap and the next corrector fill begins. That leaves
7 x 512 = 3,584 cycles at full line rate, so the shadow row is ready with
2,862 cycles to spare at four lanes and 2,352 at two.

Loader bandwidth
----------------

The host may write row ``R+32`` from the start of the sweep of pixel row
``R``, when ``Dbase`` becomes ``R+1``, and the row must be complete when
the sweep of row ``R+1`` starts 4,096 cycles later. In that time the
loader is held by the sweep, for up to the sweep bound, and by the
corrector fill at line ``8R+8``, for 66 cycles (the line-start beat, one
cycle and the 64 reads).

Per DEM row the host writes 256 posts as 512 writes, one row-complete mark,
and on average 16 sun-table writes (1,026 per 512-line segment). At one
write every two ``aclk`` cycles this takes 529 x 4 = 2,116 ``clk`` cycles.

.. list-table:: Loader bandwidth per DEM row (full line rate)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``LANES`` = 4
     - ``LANES`` = 2
   * - Cycles blocked (sweep and fill)
     - 788
     - 1,298
   * - Cycles free for the loader
     - 3,308
     - 2,798
   * - Cycles of AXI4-Lite writes needed
     - 2,116
     - 2,116
   * - Margin
     - 1,192
     - 682

The margin at two lanes leaves room for about 170 reads per DEM row, such
as status polls. The sweep bound must stay below 4,096 - 66 - 2,116 =
1,914 cycles, which any ``LANES`` of 2 or more meets. Gaps in the pixel
stream lengthen the free time. The figures count the blocked cycles as
lost to the host, although the loader queue takes writes during them
until it is full.

Cell count
----------

The figures below are from the flow's Yosys synthesis, with buffers and
tie cells left out. The first synthesis ran at ``LANES`` = 4. The strip was
synthesized again from the RTL of commit 5ee84ee at four and at two lanes
by ``scripts/synth_lanes.sh``, which runs the flow's own Yosys steps (the
strip's synthesis settings and the ORFS scripts) on a copy of the RTL whose
``scd_horizon`` instance takes the lane count, in a build folder of its own
(runs/strip-synth-lanes4.txt and runs/strip-synth-lanes2.txt). The top was
not synthesized again.

.. list-table:: Cells at synthesis
   :header-rows: 1
   :widths: 28 14 18 20 20

   * - Level
     - Estimate
     - First synthesis, ``LANES`` = 4
     - Commit 5ee84ee, ``LANES`` = 4
     - Commit 5ee84ee, ``LANES`` = 2
   * - Strip, each
     - 17,000
     - 29,774 (1.75)
     - 34,004 (2.00)
     - 31,673 (1.86)
   * - Top, own cells
     - 13,000
     - 6,759 (0.52)
     - not run
     - not run
   * - Total (four strips and the top)
     - 81,000
     - 125,855 (1.55)
     - not run
     - not run

At first synthesis the strip was 1.75 times the estimate. Its 6,297 flops
included the row copy of 64 posts x 48 bits (3,072 flops), which with its
48-bit 64:1 read multiplexer takes about 300,000 um² of cells on its own.
The estimate also left out the 16 half-width multipliers into which the
corrector's and the classifier's products are split to meet the clock.
The strip's pipeline was lengthened for timing after that synthesis, which
raised its flops to 7,295 and its cells to 34,004.

.. list-table:: Strip cells by module (commit 5ee84ee)
   :header-rows: 1
   :widths: 52 24 24

   * - Module
     - ``LANES`` = 4
     - ``LANES`` = 2
   * - Row copy (``scd_row_copy``)
     - 13,558
     - 13,558
   * - Corrector without the row copy and reciprocal (``scd_illum``)
     - 9,458
     - 9,490
   * - Reciprocal (``scd_recip``)
     - 2,017
     - 2,018
   * - Classifier (``scd_classify``)
     - 1,756
     - 1,756
   * - Ray lanes (``scd_lane``, all)
     - 3,198
     - 1,587
   * - Sweep control and shadow rows (``scd_horizon``)
     - 2,065
     - 1,312
   * - DEM ring, BIST collar and SRAM wrappers
     - 1,476
     - 1,476
   * - Port registers and clock gates
     - 476
     - 476
   * - Strip
     - 34,004
     - 31,673

``LANES`` stays 4, the plan's value, because the frozen outline and the RTL
follow it. Two lanes would save 2,331 cells, 14% of the 17,004 by which the
strip exceeds its estimate, and leave it 1.86 times the estimate. The
excess lies in the row copy, 13,558 cells at either lane count, and in the
corrector's own logic, 9,458 cells, which holds its products. The
multipliers are not modules of their own, so their share of the
corrector's and the classifier's cells was not counted. Nothing was added
to reach a size and nothing was cut to meet the estimate. The strip
floorplan (section `Strip size`_) is sized from the synthesized netlist.

Other margins
-------------

.. list-table:: Margins
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Design
     - Limit
     - Margin
   * - Tap current at 1.25 times (estimate, mA)
     - 89
     - 134
     - 45
   * - Channel width (um)
     - 30.24
     - 40
     - 9.76

MBIST runs March C- (10 operations per word) over 512 words in all 18
SRAMs at once. It takes about 5,120 ``clk`` cycles and 16 more to drain its
pipeline, about 43 us.


Verification
============

A bit-exact reference model of the corrector, the classifier and the sweep
(in its path form) comes before the RTL. The self-checking top-level
testbench is written from this specification and the interface document,
and compares every output beat with the model.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 24 76

   * - Run
     - What it checks
   * - Workload
     - A full-swath snow scene over steep terrain with a DEM reload under
       way, at full line rate. It prints ``FIGURE line_cycles`` and
       ``FIGURE latency_cycles``, checks 512 cycles per line and the fixed
       latency, and gives the activity for power.
   * - Sweep geometry
     - Both axes and all four directions, slopes 0 and 127/128, a sun word
       that changes and one that crosses 45 degrees in the middle of a
       sweep. Shadows are compared with the path form.
   * - DEM ring
     - Row-complete marks at every phase of a sweep and with posts still
       queued, the next row's posts behind a queued mark, a write to a full
       ring, and a second scene.
   * - Line timing
     - Gaps between beats, thresholds and sun vectors that change between
       lines, and the last posts of line ``8R+7`` and the first of line
       ``8R+8``.
   * - Errors
     - Every row of the error table, each followed by recovery.
   * - Resets
     - Each reset alone in mid-traffic (pixel beats, DEM writes, a clock
       crossing in each cycle of its transfer), an access in the first
       cycle after each reset ends, each reset at its minimum length alone
       and together, from a random start state.
   * - Scene control
     - A scene with terrain that shadows pixel row 0, a beat before ready,
       each refusal of ``CTRL.START``, a start written right after the
       31st row-complete mark with the queue full, and a scene ended with
       ``N+31`` rows loaded and no error set.
   * - MBIST and TAP
     - IDCODE (0x15CD_0001), BYPASS and the MBIST register, ``tdo`` at 0
       outside Shift-IR and Shift-DR, a test with a scene running,
       a refused request and a completed test read over AXI4-Lite, a test
       after loaded data, and a fault in each macro. It runs on the final
       netlist too.

Assertions in the RTL check that every lane steps on every cycle of a
sweep, that no bank has two users in a cycle, and that every hand-off
arrives in the cycle that its receiver uses it. They judge from the fifth
cycle after a reset has been released (the top's own check from the
ninth), and in the strips only once a reset has been seen, since a two-state gate-level start leaves every flop, the
reset pipeline's too, at a random value. A bench of its own
(``handoff_delay_tb``) runs strip 1's first sweep twice, with its hand-off
inputs on time and one cycle late, and the late run must stop on the
hand-off assertion. Separate runs cover a scan shift through every chain
and a short four-state simulation in which no control output is unknown
after reset.

A further bench (``scd_repair_tb``) runs seven cases on releases 1.3 and 2.0:
beats before the first ``in_sol`` after ready, the tag of every line when
line starts come 1 to 6 cycles apart, a row sweep that meets a running
hold (pixel row 3 against the model), a refused memory test against
``STATUS`` and ``MBIST_FAIL``, ``rst_n`` falling 1 to 6 ns before the
``aclk`` edge at which a write would be taken, ``rst_n`` falling 13 to
35 ``clk`` cycles after a memory test request, and DEM rows marked while a
row sweep holds the banks, with ``STATUS`` free DEM rows held to
``32 - (W - Dbase)`` and to the refusals of a full ring. Each case fails on release
1.2 and on the unrepaired two-lane RTL. A structural check of the RTL
(``scripts/async_samples.py``) requires every flop that samples a reset or
a signal of an unrelated clock to be a synchronizer's first stage, or to
stand in ``constraints/async_samples.allow`` with its reason.

The *Design Review* document names the test or run that covers every
finding. The five findings of the second review need runs of their own.

.. list-table:: Tests for findings S1 to S5
   :header-rows: 1
   :widths: 18 82

   * - Finding
     - Test
   * - S1, second scene
     - End a scene with 31 rows in the window, load 31 rows of a new
       scene, write ``CTRL.START`` and run the scene. Also write to a full
       ring and check SLVERR while the write channel stays open.
   * - S2, sun behind
     - Terrain with a 2,000 m peak two rows upwind of the captured row,
       for both directions of each axis. Shadows are compared with the
       model.
   * - S3, excluded slot
     - A 3,000 m post in the excluded slot, stale and half filled, for
       both axes. Lit posts must stay lit.
   * - S4, line-start copies
     - New thresholds and a new sun vector on consecutive lines at full
       rate. The last 16 beats of a line and the first of the next are
       compared with the model.
   * - S5, MBIST data
     - Load DEM rows and a sun table, run MBIST, then check that
       ``CTRL.START`` is refused, that DEM and sun writes during the test
       get SLVERR, and that a reloaded scene matches the model.

Results
-------

The results below are from the latest runs of the testbench on the
release 1.0 RTL. All eleven runs pass.

.. list-table:: Testbench runs on the RTL
   :header-rows: 1
   :widths: 24 16 60

   * - Run
     - Result
     - Covers
   * - ``workload``
     - pass
     - Workload
   * - ``sweep``
     - pass
     - Sweep geometry, line timing, S2 to S4, and the sweep hold read
       from ``STATUS``
   * - ``scene``
     - pass
     - Scene control and S1
   * - ``sun``
     - pass
     - Sun segments, a late segment and writes to the active table
   * - ``mbist``
     - pass
     - MBIST and TAP, S5
   * - ``reset_clk``
     - pass
     - ``rst_n`` alone
   * - ``reset_axi``
     - pass
     - ``aresetn`` alone, including ``DEM_HI`` refused after it
   * - ``reset_tap``
     - pass
     - ``trst_n`` alone
   * - ``reset_min``, seed 1
     - pass
     - Resets at their minimum length, alone and together, from a random
       state
   * - ``reset_min``, seed 2
     - pass
     - The same from another random state
   * - ``errors``
     - pass
     - Errors and the register map

.. list-table:: Figures of the runs
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Result
     - Required
   * - Cycles per line (``line_cycles``)
     - 512
     - 512
   * - Latency (``latency_cycles``)
     - 23
     - at most 32
   * - Line coverage of the RTL
     - 99.84%
     - 90%
   * - Branch coverage of the RTL
     - 99.09%
     - 90%
   * - Mutants caught, drawn over all modules
     - 29 of 30
     - 26
   * - Mutants caught, drawn in control logic
     - 18 of 20
     - 14

The ``sweep`` run reads ``STATUS`` about every 12 cycles and counts from
the first beat of the line that starts the sweep. It saw sweep busy for at
most 727 cycles across track and 535 along track. These counts include the
cycles from that beat to ``sun_start`` and up to one read interval, so
they agree with the hold of 722 and 526 cycles (section `Sweep length`_).

The mutant figures are the top's draw, from the run of the project's test on a
fresh checkout, after tests were added for earlier survivors. The strip's own
draw catches 28 of 30 and 16 of 20 with the bench that checks a write held by a
full loader queue. The mutants that still survive at either level are listed in
the testbench's pending list, each with its reason. On the final netlists of both levels, the project's own simulations shift a
pattern through all 8 strip chains and all 36 top chains, and run MBIST over the 18 macros
through the TAP with no failing macro (``make gatesim``).

Release 1.1 cases
-----------------

Release 1.1 repeats every run above on the patched RTL, model and
testbench, and adds the directed cases below. Every output beat is compared
with the patched model. Unless a case says otherwise, a saturated pixel
must give code 5 with the shadow bit, ``gc`` and ``nc`` that release 1.0
gives, and a pixel that is not saturated must give release 1.0's class.

.. list-table:: Release 1.1 directed cases
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Stimulus and expected result
   * - One band at full scale
     - Green, NIR and SWIR in turn at 4095, with no other band at 4095.
       Code 5.
   * - One band just below
     - Green, NIR and SWIR in turn at 4094, with no other band at 4095.
       Not saturated.
   * - All three at full scale
     - Green, NIR and SWIR at 4095. Code 5.
   * - Thermal alone
     - Thermal at 4095, with no other band at 4095. Not saturated.
   * - Saturated in shadow
     - A saturated pixel on a shadowed post. Class 0xD (shadow flag and
       code 5) in release 1.1, class 0x5 in release 1.2.
   * - Line ends
     - Saturated pixels at beats 0 and 511 of a line, with their
       neighbours not saturated.
   * - Line with gaps
     - ``in_valid`` dropped before, between and after saturated beats.
   * - Scene end
     - Saturated beats in the last line before ``CTRL.END`` and in the
       first line of the next scene.
   * - Reset in mid-line
     - ``rst_n`` while saturated beats are in the pipeline. No beat leaves
       after the reset, and the next scene's beats carry their own codes.
   * - Workload
     - The workload scene with saturated pixels over snow and over cloud.
       It checks 512 cycles per line and the latency of 23 cycles, as the
       release 1.0 workload does.

Every case passes in the bench of both release 1.1 sign-off runs at commit
2618426 (runs/strip-eco1-01 and runs/top-eco1-01), the saturation run and
the workload among them, with 512 cycles a line and a latency of 23
cycles.


Release 1.1 ECO
===============

Release 1.1 is made as an ECO on the signed-off 1.0 layout, so that chip
integration keeps the floorplan, the pins and the names in the timing
views. It adds the saturation test and code 5 (sections `Saturation test`_
and `Classifier`_). Two items of the base layers come with it, because the
base layers change anyway: an antenna diode beside each strip input pin
that the top drives and spare cells for later metal-only ECOs. The 1.0 RTL, scripts and databases
stay as they are, and ``make signoff`` still rebuilds release 1.0. The
*Design Review* document, findings E1 to E3, gives the faults that the
rules below avoid.

How the ECO is made
-------------------

#. The patches in ``eco/eco1`` change the RTL, the model and the
   testbench. ``make eco1-rtl`` copies ``rtl``, ``model`` and ``tb`` to
   ``build/eco1`` and applies every patch to the copy in name order.
#. ``make eco1-synth`` synthesizes the patched strip with the strip's own
   synthesis settings. The ECO is proved equivalent to this netlist.
#. A scripted ECO stage works on the closed strip's final 1.0 database,
   with every 1.0 cell locked in place. It adds the saturation test beside
   the post pick stage on the 36 band nets of the strip's input register,
   the 17 stage flops of the saturated bit beside the cold flops, and three
   gates between the 1.0 class logic and the D pins of the class
   register's code bits [26:24]. The 1.0 class logic stays as it is. A
   copy of it from the new synthesis would leave the old one unused and
   put unsized logic into leftover whitespace, in a strip whose worst setup
   slack is +0.013 ns (runs/strip-close-01).
#. Each new flop is a scan flop on the clock leaf of the cold flop of its
   stage where that leaf stays within the kit's fanout limit of 8, or else
   on the leaf under the same clock gate and at the same depth nearest in
   arrival. The cold flops hang on the free-running clock, so the new
   flops do too. Its clock arrival is checked against the cold flop's.
   Where no such leaf has room, one new 4x leaf buffer drives only new
   flops and is listed under ``except`` with its reason. The ECO report
   lists each new flop's leaf, the leaf's fanout and the two arrivals
   (runs/strip-eco1-01: within -0.054 to +0.033 ns, one leaf buffer for
   three flops).
#. Each new flop is stitched into the chain of its nearest neighbours.
#. A diode (``sg13g2_antennanp``) is placed beside each strip input pin
   that the top drives, 274 in all. The stricter antenna deck found a gate
   inside strip 0 behind an input pin at ratio 344. The strip's abstract
   carries no gate area on its inputs, so the top's antenna repair cannot
   see such a gate. ``clk`` gets none, and neither do the hand-off inputs
   from the neighbouring strips (``hn_*`` and ``hs_*``), which the
   neighbour's output buffers drive, or a tie cell at the block's edges.
   Their port paths hold the strip's least setup slack against the port
   budget, and a first run with diodes there failed setup by 0.021 ns at
   ``hs_max_in[60]``, whose diode stood 39 um from the pin.
#. The spare clusters are placed in whitespace (section `Spare cells`_).
#. The nets that the stage touched are routed again, and the strip's
   views are written again under the same names.
#. The top's ECO stage works on the top's final 1.0 database with the new
   strip. It places the top's spare clusters and routes the nets that they
   touch. The top's RTL does not change.

Each level has a sign-off configuration of its own,
``signoff/scd_strip_eco1.toml`` and ``signoff/scd_eco1.toml``. Both include
the locked limits of release 1.0 and add a ``[frozen]`` table against the
1.0 database, which holds the pins, the pin order, the outline, the
placement and the clock tree. The new stage flops, the spare flops and any
new leaf buffer are listed under ``except``. The configurations also hold
the targets below, and the strip's equivalence is checked against the
synthesized copy.

ECO targets
-----------

Each configuration holds four targets on the figures of the sign-off's
frozen check. No 1.0 cell may move or go (``cells_moved`` and
``cells_removed`` are 0), since the ECO locks every 1.0 cell and only adds
cells. The other two follow from the edits. The sign-off counts fill and
antenna diodes as physical cells and leaves them out of ``cells_added``,
so the strip's 274 input diodes do not appear there.

.. list-table:: Terms of the targets
   :header-rows: 1
   :widths: 10 56 17 17

   * - Term
     - Meaning
     - Strip
     - Top
   * - ``F``
     - Stage flops of the saturated bit
     - 17
     - 0
   * - ``T``
     - Tie cells on those flops' reset pins
     - 17
     - 0
   * - ``G``
     - Gates of the saturation test: nine NAND4, three NOR3 and an OR3
     - 13
     - 0
   * - ``K``
     - Gates that force code 5 at the class register's D pins
     - 3
     - 0
   * - ``S``
     - Spare clusters, of 9 cells each
     - 15
     - 16
   * - ``L``
     - New leaf buffers, at most
     - 2
     - 16
   * - ``N``
     - Input diodes (not counted in ``cells_added``)
     - 274
     - 0

The counts are::

    cells_added   = F + T + G + K + 9*S + L          strip 187, top 160
    target        = 1.2 * cells_added, rounded up     strip 225, top 192

    pins changed  = G + F + T + K + L + 4*S           new nets
                  + 36 + 3 + N                        band, code and diode nets
                  + (F + S) + (F + S) + (F + S) + L   clock leaves, chain and enable nets
                                                      strip 523, top about 140
    nets_rerouted = 1.7 times that in the strip and 2 times at the top,
                    rounded up                        strip 900, top 300

The 20% margin on ``cells_added`` is for the buffers that the ECO's slew
and hold repairs add. A spare cluster's new nets are its two tie-low nets,
its tie-high net and its flop's output. A stitched flop takes the place of
its neighbour's scan output on the next flop's scan input, so one chain net
changes for each stitched flop, and its clock leaf and scan-enable net each
gain a pin. The detailed router also routes again the neighbours of the
changed nets that it moves to clear its violations, and at the top the
clock trunk's rule nets, which are cleared for it to route each whole.
The factors of 1.7 and 2 leave room over the first runs of both stages,
which rerouted 801 nets in the strip (1.2 times the nets whose pins changed
then, with diodes on every input but ``clk``) and 229 at the top (1.65
times).

Spare cells
-----------

A spare cluster holds nine cells that a later metal-only ECO can connect
without a change to the base layers. The clusters are placed in whitespace
with every existing cell locked, about one per 300 um of a strip's length
and several in each band and column of the top.

.. list-table:: Contents of a spare cluster
   :header-rows: 1
   :widths: 22 78

   * - Cell
     - Connection
   * - Inverter
     - Input on the cluster's tie cells, output open.
   * - Buffer
     - Input on the tie cells, output open.
   * - NAND2
     - Inputs on the tie cells, output open.
   * - NOR2
     - Inputs on the tie cells, output open.
   * - Multiplexer (mux2)
     - Inputs on the tie cells, output open.
   * - Scan flop
     - Clock from a leaf with room under the fanout limit, scan input and
       output stitched into its nearest chain, scan enable on the level's
       scan-enable net, data input and reset on the tie cells.
   * - Tie-low (two)
     - Drive the cluster's inputs that are tied low, five each, since the
       kit allows eight loads on a net.
   * - Tie-high
     - Drives the cluster's inputs that are tied high, the flop's reset
       among them.

A spare flop with a tied clock would be an unclocked register and would
break the rule that every flop except the TAP's is scanned. Each spare
flop is therefore clocked and stitched like any other flop, and both ECO
configurations list it under ``except``.

.. list-table:: Places of the spare clusters (each cluster's scan flop, from the ECO reports of runs/strip-eco1-01 and runs/top-eco1-01)
   :header-rows: 1
   :widths: 10 20 10 60

   * - Level
     - Region
     - Clusters
     - Cluster and the place of its flop (x, y in um)
   * - Strip
     - Along the strip, west to east
     - 15
     - spare_0 (117, 227), spare_1 (408, 272), spare_2 (763, 276), spare_3 (975, 189), spare_4 (1315, 268), spare_5 (1618, 321), spare_6 (1957, 238), spare_7 (2167, 215), spare_8 (2519, 219), spare_9 (2817, 374), spare_10 (3167, 231), spare_11 (3462, 136), spare_12 (3667, 174), spare_13 (3970, 166), spare_14 (4166, 223)
   * - Top
     - North band
     - 6
     - spare_north_0 (284, 2771), spare_north_1 (660, 2722), spare_north_2 (1116, 2775), spare_north_3 (2267, 2820), spare_north_4 (2666, 2775), spare_north_5 (2916, 2824)
   * - Top
     - West column
     - 5
     - spare_west_0 (57, 318), spare_west_1 (67, 824), spare_west_2 (67, 1361), spare_west_3 (67, 2075), spare_west_4 (17, 2574)
   * - Top
     - East column
     - 5
     - spare_east_0 (4617, 223), spare_east_1 (4617, 722), spare_east_2 (4626, 1421), spare_east_3 (4618, 1671), spare_east_4 (4617, 2071)
   * - Top
     - South band
     - 0
     - none: the south band holds the taps and the strips' pins and has no
       rows

The four strips are copies of one layout, so their clusters stand at the
same places in each strip.

Chain lengths
-------------

The new stage flops and the spare flops join the chains of their nearest
neighbours, so several chains grow by a few flops each. The scan shift
simulation runs through every chain of the 1.1 netlists with these
lengths. The chains of a strip appear at the top as bits ``[8k+7:8k]`` of
``scan_in`` and ``scan_out`` for strip ``k``.

.. list-table:: Scan chain lengths (flops)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Chain
     - Release 1.0
     - Release 1.1
     - Added
   * - Strip chain 0
     - 912
     - 912
     - 0
   * - Strip chain 1
     - 912
     - 912
     - 0
   * - Strip chain 2
     - 912
     - 914
     - 2
   * - Strip chain 3
     - 912
     - 920
     - 8
   * - Strip chain 4
     - 912
     - 926
     - 14
   * - Strip chain 5
     - 912
     - 917
     - 5
   * - Strip chain 6
     - 912
     - 914
     - 2
   * - Strip chain 7
     - 908
     - 909
     - 1
   * - Top chain 32 (``clk``)
     - 700
     - 710
     - 10
   * - Top chain 33 (``clk``)
     - 700
     - 702
     - 2
   * - Top chain 34 (``clk``)
     - 698
     - 702
     - 4
   * - Top chain 35 (``aclk``)
     - 240
     - 240
     - 0

The lengths are those that the scan shift of ``make gatesim-eco1`` traces
in the 1.1 netlists (runs/checks-07).


Release 1.2 patch
=================

Release 1.2 is a metal-only ECO on the release 1.1 layout. It changes two
things. A saturated pixel's shadow bit is 0, so its class is 0x5 whatever
its post's shadow bit says (section `Classifier`_). The ``ID`` register
reads revision 0x02 (0x5CD0_0204) and the IDCODE reads version 2
(0x25CD_0001). Every cell, fill cell included, stays in its place at its
size, and only the nets below change. The *Design Review* document,
findings M1 to M4, gives the faults that the rules here avoid.

How the patch is made
---------------------

#. The patches in ``eco/eco2`` change the RTL, the model and the
   testbench. ``make eco2-rtl`` copies ``rtl``, ``model`` and ``tb`` to
   ``build/eco2`` and applies the patches of ``eco/eco1`` and then those of
   ``eco/eco2``. ``make eco2-synth`` and ``make eco2-top-synth`` synthesize
   the copy with each level's own settings, and each level's equivalence is
   proved against its netlist.
#. A scripted stage on each level's 1.1 final database moves pins between
   nets, as the tables below give, and nothing else. A net is changed when
   its set of pins changes, compared pin by pin. The stage lists each
   changed net with its pins before and after, stops if any cell was
   added, removed, moved, turned or resized, and clears the changed nets'
   wires.
#. A routing session reads the patched design from its DEF, holds every
   other routed net as special wiring with its own shapes, and routes only
   the changed nets, on Metal1 to Metal3. The changed nets' wires are then
   taken from that session's DEF into the patched database. A check holds
   every other net's DEF entry, wires included, to its 1.1 entry and each
   changed net's entry to its route.
#. The patched level is timed on each corner's own extraction. Nothing is
   repaired, since a repair would add or resize a cell.
#. The 1.2 stages and the procedures that they use or change are new
   files (``flow/common/metal_eco.tcl``, ``flow/common/metal_route.tcl``,
   ``flow/common/metal_close.tcl``, ``flow/common/metal_check.tcl``,
   ``flow/scd_strip/eco2.tcl``, ``flow/scd/eco2.tcl`` and
   ``scripts/def_nets_diff.py``). They take the 1.1 stages' extraction
   and report procedures as those files stand. No input of a 1.0 or 1.1
   stage changes.

Strip patch
-----------

The class register's shadow bit is ``cl_data[27]``. In the 1.1 netlist its
D pin is driven by buffer ``u_classify/wire26822`` from net
``u_classify/shadow``, and the saturated bit ``u_classify/test2_sat_q``
reaches the class register's code bits through buffer ``wire29068`` on net
``net28995``. The spare cluster nearest the register is ``spare_14``, 228
um west of it. Its multiplexer gates the shadow bit ahead of the buffer.

.. list-table:: Strip patch (cluster ``spare_14``)
   :header-rows: 1
   :widths: 26 16 28 30

   * - Cell
     - Pin
     - Net in 1.1
     - Net in 1.2
   * - ``spare_14_mux2``
     - A0
     - ``spare_14_tielo_1_net``
     - ``u_classify/shadow``
   * - ``spare_14_mux2``
     - S
     - ``spare_14_tielo_1_net``
     - ``net28995`` (saturated bit)
   * - ``spare_14_mux2``
     - A1
     - ``spare_14_tielo_1_net``
     - unchanged (0)
   * - ``spare_14_mux2``
     - X
     - open
     - ``u_classify/shadow_lit`` (new)
   * - ``u_classify/wire26822``
     - A
     - ``u_classify/shadow``
     - ``u_classify/shadow_lit``

The changed nets are ``u_classify/shadow``, ``net28995``,
``spare_14_tielo_1_net`` and ``u_classify/shadow_lit``, four in all.

Top patch
---------

Synthesis folded both constants into logic, so each bit is changed where
its own logic takes the constant. Bits 8 of ``ID`` and 28 of the IDCODE go
from 1 to 0, and bits 9 and 29 from 0 to 1.

* ``ID`` bit 8. The decode of an ID read, ``u_axi_regs/_0910_`` (high on an
  aligned read of address 0x000), sets bit 8 of the read value through pin
  B1 of ``u_axi_regs/_2054_`` alone. That pin goes to a tie-low of cluster
  ``spare_north_1``, so the gate passes the other registers' bit 8 only.
* ``ID`` bit 9. The read value's bit 9 is the NAND of ``u_axi_regs/_0659_``
  and ``u_axi_regs/_0665_`` (gate ``u_axi_regs/_2050_``). The multiplexer of
  ``spare_north_0`` forces the NAND's B input low on an ID read, which
  drives the read value to 1. Its tie-low net runs on Metal4 in release
  1.1, so the top's patch changes Metal4 and Via3. The multiplexer of
  ``spare_north_1``, nearer and without Metal4, was tried first: its
  tie-low net also ties the cluster's spare flop, and routed again it could
  not reach the flop's D pin beside the flop's scan-input wire (one Metal2
  spacing violation after 64 router passes). That cluster's other gates
  were tried next: the output pins of its inverter and buffer lie under
  other nets' Metal2 wires, and the router left a short at the buffer's
  output.
* Both gates stand ahead of the load enable of ``rdata`` (gates ``_2066_``
  and ``_2051_`` and the register's hold path), so a response that waits
  with ``rready`` low keeps its value while an ID read is accepted behind
  it.
* IDCODE bit 28. Capture-DR loads bit 28 through pin B of
  ``u_tap/_402_``, whose net ``u_tap/_158_`` is low only on Capture-DR with
  IDCODE selected. That pin goes to the tie-high of ``spare_north_1``, so
  the gate keeps only its shift and hold terms and Capture-DR loads 0 under
  every instruction.
* IDCODE bit 29. Capture-DR is state bit ``u_tap/state_q[12]``, and
  ``u_tap/_134_`` is low when IDCODE is selected. The inverter of
  ``spare_north_2`` gives the IDCODE decode, and the multiplexer of
  ``spare_north_2`` takes it on Capture-DR and the 1.1 shift and hold
  logic (net ``u_tap/_036_``) in every other state. Under BYPASS and MBIST
  the bit captures 0, as before.

.. list-table:: Top patch
   :header-rows: 1
   :widths: 26 10 32 32

   * - Cell
     - Pin
     - Net in 1.1
     - Net in 1.2
   * - ``u_axi_regs/_2054_``
     - B1
     - ``u_axi_regs/_0910_``
     - ``spare_north_1_tielo_0_net``
   * - ``spare_north_0_mux2``
     - A0
     - ``spare_north_0_tielo_1_net``
     - ``u_axi_regs/_0665_``
   * - ``spare_north_0_mux2``
     - S
     - ``spare_north_0_tielo_1_net``
     - ``u_axi_regs/_0910_``
   * - ``spare_north_0_mux2``
     - X
     - open
     - ``u_axi_regs/read_9_term`` (new)
   * - ``u_axi_regs/_2050_``
     - B
     - ``u_axi_regs/_0665_``
     - ``u_axi_regs/read_9_term``
   * - ``u_tap/_402_``
     - B
     - ``u_tap/_158_``
     - ``spare_north_1_tiehi_net``
   * - ``spare_north_2_inv``
     - A
     - ``spare_north_2_tielo_0_net``
     - ``u_tap/_134_``
   * - ``spare_north_2_inv``
     - Y
     - open
     - ``u_tap/select_idcode`` (new)
   * - ``spare_north_2_mux2``
     - A0
     - ``spare_north_2_tielo_1_net``
     - ``u_tap/_036_``
   * - ``spare_north_2_mux2``
     - A1
     - ``spare_north_2_tielo_1_net``
     - ``u_tap/select_idcode``
   * - ``spare_north_2_mux2``
     - S
     - ``spare_north_2_tielo_1_net``
     - ``u_tap/state_q[12]`` (Capture-DR)
   * - ``spare_north_2_mux2``
     - X
     - open
     - ``u_tap/idcode_29`` (new)
   * - ``u_tap/dr_shift_q[29]``
     - D
     - ``u_tap/_036_``
     - ``u_tap/idcode_29``

The ``ID`` register takes cells of clusters ``spare_north_1`` (bit 8) and
``spare_north_0`` (bit 9), and the IDCODE those of ``spare_north_1`` (bit
28) and ``spare_north_2`` (bit 29). The changed nets are ``u_axi_regs/_0910_``,
``spare_north_1_tielo_0_net``, ``u_axi_regs/_0665_``,
``u_axi_regs/read_9_term``, ``spare_north_0_tielo_1_net``,
``u_tap/_158_``, ``spare_north_1_tiehi_net``, ``u_tap/_134_``,
``spare_north_2_tielo_0_net``, ``u_tap/select_idcode``, ``u_tap/_036_``,
``u_tap/idcode_29``, ``u_tap/state_q[12]`` and
``spare_north_2_tielo_1_net``, fourteen in all.

Held layers and targets
-----------------------

The patch routes on Metal1 to Metal3 only. Every changed net of the strip
runs on Metal1 to Metal3 in release 1.1. At the top, every changed net does
too except ``spare_north_0_tielo_1_net``, which has a Metal4 wire and two
Via3 cuts. Each level's ``[frozen]`` table holds the layers that the patch
leaves as they were.

.. list-table:: Held layers and ECO targets
   :header-rows: 1
   :widths: 20 50 30

   * - Level
     - Held layers
     - Targets
   * - Strip
     - Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1 (the strip has no
       TopMetal2)
     - ``cells_added``, ``cells_removed``, ``cells_moved`` and
       ``cells_resized`` 0, ``nets_rerouted`` at most 4
   * - Top
     - Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2
     - ``cells_added``, ``cells_removed``, ``cells_moved`` and
       ``cells_resized`` 0, ``nets_rerouted`` at most 14

So the masks that change are Metal1, Via1, Metal2, Via2 and Metal3 in the
strip, and Metal1 to Metal4 with Via1 to Via3 at the top. The strip's configuration covers the masks of its four copies at
the top, which the top sees only through their abstract.


Release 2.0 derivative
======================

Release 2.0 is a derivative of the block with two ray lanes per strip in
place of four. It keeps release 1.2's function, every output bit and the
latency of 23 cycles at full line rate, at the same ports, outline, pin
places and supply taps. Both levels are rebuilt from synthesis. The
*Design Review* document, findings L1 to L5, gives the faults that the
rules here avoid.

What the lane count changes
---------------------------

.. list-table:: Release 2.0 against release 1.2
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.2
     - Release 2.0
   * - Lanes per strip (``LANES``)
     - 4
     - 2
   * - Sweep hold along track and across track (section `Sweep length`_)
     - 526 and 722 cycles
     - 1,038 and 1,232 cycles
   * - ``ID`` register
     - 0x5CD0_0204
     - 0x5CD0_0302 (revision 0x03, two lanes in bits [7:0])
   * - IDCODE
     - 0x25CD_0001 (version 2)
     - 0x35CD_0001 (version 3)
   * - Strip hand-off ports, each way
     - 64 maximum bits and 4 valid bits
     - 32 maximum bits and 2 valid bits, lane ``i`` on its 1.0 pins

``STATUS`` shows a sweep busy for up to 1,232 cycles, and a scene start is
refused for that long. The across-track sweep still ends within the 3,584
cycles that the row swap allows at full line rate, and the loader keeps at
least 2,798 of every 4,096 cycles, more than the 2,116 that a DEM row needs
(sections `Sweep length`_ and `Loader bandwidth`_).

How the derivative is made
--------------------------

#. The patches in ``eco/l2`` change the RTL, the testbench and the
   project's own benches. ``make l2-rtl`` copies ``rtl``, ``model`` and
   ``tb`` to ``build/l2`` and applies the patches of ``eco/eco1``,
   ``eco/eco2``, ``eco/l2`` and then the repair of release 1.3
   (``eco/eco3``), which applies at both lane counts.
#. ``LANES`` is defined once, in ``scd_lanes.vh`` of the copy, which
   ``scd.v``, ``scd_strip.v`` and the register file read. The strip is
   hardened on its own and read at the top as a cell, so a count passed
   down from ``scd`` would never reach it (finding L2).
#. The strip's synthesis stops when a hand-off port of its netlist is not
   16 x ``LANES`` maximum bits or ``LANES`` valid bits wide
   (``scripts/handoff_width.sh``). On the four-lane 1.2 strip netlist the
   check stops with eight failures.
#. Both levels run the 1.0 stage scripts in the ``build/l2`` work folders.
   The strip's flow hooks point to ``flow/l2``, whose scripts call the 1.0
   ones and add the steps below. The top's stages are the 1.0 targets, run
   with the 2.0 folders, RTL and hooks. No input of a 1.0, 1.1 or 1.2 stage
   changes.

Savings that change no output
-----------------------------

The power split of release 1.2 (section `Release 2.0 power goals`_) showed
two register groups that loaded on every cycle of a sweep with no new data
to hold. Release 2.0 loads each only with new data.

.. list-table:: Register groups loaded only with new data
   :header-rows: 1
   :widths: 30 70

   * - Group
     - Change
   * - Row copy write register (``u_illum/u_copy``)
     - The 48 data bits and 6 index bits load only with a write. The
       bank read data passed here on every sweep cycle and drove the
       write bus to all 3,072 entry inputs. An entry loads only in the
       cycle after a write, when the register holds that write.
   * - Hand-off maximum (``u_horizon``)
     - One 16-bit register per lane serves both neighbours and loads only
       when its lane sends. The neighbour reads a maximum only with its
       valid bit, which carries the direction.

Measured gain
~~~~~~~~~~~~~

Each saving was measured on the two-lane strip after the clock tree was built,
before routing. Two more databases were made from that one, with the load of
release 1.2 put back. In the first the hand-off maximum loads on every cycle, and
in the second the row copy write data does as well. The enable multiplexer in
front of each of those register bits was removed and its data input tied to the
register, so the placement, the clock tree and every other cell are the same in
all three. The six index bits of the row copy keep their enable in this
comparison, because synthesis merged it into other logic.

For each database the sign-off's power check ran the workload on that database's
netlist, with the other three strips at their matching RTL. Every output was
compared and the bench passed. The check then stopped, because extraction found
no routed net, so it gave no figure. Power was therefore computed with OpenSTA
from the activity of that run. The window is the sweep from 874,923 ns to
879,070 ns. The corner is typical, with the sign-off's Liberty and its 20 fF load
on each output, and wire capacitance is estimated from the placement with the
platform's layer values. These figures are not sign-off figures. The routed
strip has longer wires, so the switching part of each gain will be somewhat
larger there. With pin capacitance alone the two gains are 3.70 mW and 0.25 mW.

.. list-table:: Gain of each saving, one strip, typical corner (mW)
   :header-rows: 1
   :widths: 46 14 20 20

   * - Cells
     - Class
     - Row copy write
     - Hand-off maximum
   * - Row copy entries, 3,072 bits behind stopped clock gates
     - Registers
     - 3.346
     -
   * - Write bus repeaters to the entries (484 cells)
     - Logic
     - 0.593
     -
   * - Write register and its input cells
     - Registers and logic
     - 0.061
     -
   * - Other row copy logic
     - Logic
     - 0.047
     -
   * - Hand-off maximum register (32 bits)
     - Registers
     -
     - 0.119
   * - Repeaters from that register to the output pins (75 cells)
     - Logic
     -
     - 0.139
   * - Repeaters from the input pins to the input registers (79 cells)
     - Logic
     -
     - 0.065
   * - Hand-off input registers (64 bits)
     - Registers
     -
     - 0.076
   * - Upwind multiplexer and lane hand-off logic (625 cells)
     - Logic
     -
     - 0.032
   * - Remaining cells
     - Registers and logic
     - 0.001
     - 0.019
   * - Total
     -
     - 4.048
     - 0.450

Together the two savings take 4.50 mW from the strip (3.67 mW registers and 0.83
mW logic, with no change in banks or clock network). Almost all of the row copy's
gain is in its entries. A flip-flop whose clock is stopped still draws internal
power when its data input toggles, and without the saving every entry's input
followed the bank read data on every sweep read.

The same gains were also measured between strips synthesized, placed and given a
clock tree from each patched RTL, where the row copy's gain includes the index
bits. The cells that the savings touch change by about the same amounts there,
for example 3.351 mW in the entries, 0.603 mW in the write bus and 0.118 mW in
the hand-off register. The strip totals do not, because every rebuild gives
another placement and clock tree. The rebuilt strips differ by 4.90 mW for the
row copy and by only 0.10 mW for the hand-off, since the clock tree of the strip
without the hand-off saving draws 0.40 mW less than that of the release. The
table above is therefore taken from the single layout. The strip without either
saving could be placed only with the placement step limit lowered to 1.00,
because global placement diverged at the flow's 1.05 and at 1.04.

Floorplan items
---------------

The floorplan is 1.0's: the outline, the four strips, the channels, the
bank row along each strip's north edge, the pin sides and the top's bands
and columns. Inside a strip the lanes, shadow rows and classifier keep the
east end. What release 1.1 added by ECO is designed into the base flow.

.. list-table:: Release 2.0 floorplan items
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Rule
   * - Strip pins
     - Every port of the two-lane strip lies on its shape in the 1.0
       strip abstract. The placement stage stops when a port has no 1.0
       shape or lands off it.
   * - Input pin diodes
     - A diode beside each strip input pin that the top drives, added
       once the pin cells have their places. The clock and the hand-off
       inputs from the neighbouring strips get none.
   * - Spare clusters
     - The 1.1 clusters, 15 per strip and 16 at the top, at their 1.1
       places, added before global placement and held there. Each flop
       takes the level's clock port and scan enable, so the tree builder
       clocks it and the stitching puts it in a chain.
   * - Spare output access
     - After routing, no net's Metal1, Via1 or Metal2 lies on the pin of a
       spare gate's open output, except a net on one of that gate's own
       inputs, whose pins a patch that takes the gate changes anyway
       (``make check-spare-access-l2``). Each full detailed route of both
       levels holds other nets' Metal2 off the pins' own Metal1 shapes by
       routing obstructions, which are taken out after it, and so do the
       strip's closing ECO and round in their routes of changed nets.
       Obstructions of the pins' bounding boxes on Via1
       and Metal2 from global routing on were tried and dropped: the boxes
       reached the gates' own inputs, the cluster's tie nets shorted to
       them, and the stand-in top's detailed route kept about 130
       violations.
   * - Scan chains
     - The stitching deals the flops, spare flops included, into chains of
       equal count by place, as in 1.0. The two-lane strip's 6,949 flops
       make chains of 869 flops (chains 0 to 6) and 866 (chain 7), against
       909 to 926 in release 1.2.
   * - Top grid over the north band
     - Each TopMetal1 strap of the north band's rows gets a twin of its
       width about three eighths of a pitch east of it (29.76 um, a whole
       number of routing tracks, so that its via cuts stand to the tracks
       as the 1.0 stack's do), joined to it by TopMetal1 at both ends,
       with the 1.0 via stack down to each rail of its supply under it.
       A rail's stacks then lie 29.8 and 50.0 um apart in place of
       79.8 um, so a rail collects at most 23.0 um of cells on a side of
       a stack in place of 37.9 um. The
       twins are drawn once the grid generator has built the 1.0 grid,
       since it stopped on such straps when it drew them itself
       (PDN-0179). A stack that would come within 4 um of the other
       supply's via or Metal2 to Metal5 shape is left out, and the stage
       stops if a twin would come within 4 um of the other supply's
       TopMetal1. The strips' grid, the TopMetal2 straps, the bars, the
       taps and the clock trunk are 1.0's.

Sweep end and row swap
----------------------

A sweep starts at the first beat of line ``8R+1``, and line ``8R+8`` both
swaps the shadow rows and starts the next corrector fill. At full line rate
line ``8R+8`` starts 3,584 cycles after line ``8R+1``, far beyond the sweep
bound. Short lines can bring it much closer. Their shadow bits are then not
specified (section `Behaviour at errors`_), but the testbench's ``sun`` run
sends seven one-beat lines in every pixel row and still compares every
output with the reference model. That comparison holds only when line
``8R+8`` starts late enough for the sweep to have finished.

Cycles are counted at the block's pins. Cycle 0 holds the first beat of line
``8R+1``, and cycle ``T`` the first beat of line ``8R+8``. Edge ``n`` is the
rising edge of ``clk`` that starts cycle ``n``.

.. list-table:: Sweep events, from the first beat of line ``8R+1``
   :header-rows: 1
   :widths: 52 16 16 16

   * - Event
     - Cycle or edge
     - ``LANES`` = 4
     - ``LANES`` = 2
   * - ``sun_start`` leaves the top (ingress stage 1, sequencer)
     - cycle
     - 2
     - 2
   * - Last cycle of the sweep hold ``H`` (section `Sweep length`_)
     - cycle ``H + 1``
     - 723
     - 1,233
   * - Last sweep read in any strip (the lane read and the update, 5
       cycles, follow it within the hold)
     - cycle ``H - 4``
     - 718
     - 1,228
   * - Last shadow bit written into the next shadow row, at the latest
     - edge ``H + 2``
     - 724
     - 1,234

The first beat of line ``8R+8`` reaches the strip's port in cycle ``T + 2``
and its input register in cycle ``T + 3``, so the fill reads the banks from
cycle ``T + 5``. The fill must come after the last sweep read, so
``T + 5 > H - 4`` and ``T >= H - 8``.

The same beat passes the 18 stages ahead of the classifier (ingress to band
products in section `Pipeline and latency`_). It enters the classifier at
edge ``T + 19``, and the classifier loads the new shadow row at edge
``T + 20``. A bit written into the next row at that same edge would be
missed, so the swap needs ``T + 20 > H + 2`` and ``T >= H - 17``.

The fill is the tighter condition. Line ``8R+8`` must therefore start at least
``H - 8`` cycles after line ``8R+1``, 714 cycles with four lanes and 1,224
with two. This is the same rule as the strip's (the *Snow and Cloud
Discriminator Interface* document, section Strip timing), seen from the
pins.

In the ``sun`` run each of lines ``8R+1`` to ``8R+7`` is one beat followed
by ``I`` idle cycles, so ``T = 7 (1 + I)``. Two lanes need
``7 (1 + I) >= 1,224``, so ``I`` must be at least 174.

.. list-table:: Idle cycles after a one-beat line
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Idle cycles ``I``
     - ``T``
     - Fill bound
     - Swap bound
     - Margin to the fill
   * - 111 (release 1.2, four lanes)
     - 784
     - 714
     - 705
     - 70
   * - 111 at two lanes
     - 784
     - 1,224
     - 1,215
     - fails by 440
   * - 174 (least for two lanes)
     - 1,225
     - 1,224
     - 1,215
     - 1
   * - 180 (release 2.0)
     - 1,267
     - 1,224
     - 1,215
     - 43

The release 2.0 testbench uses 180 idle cycles. Line ``8R+8`` then starts
43 cycles after the fill bound and 52 after the swap bound, so the run
stays valid if the hold grows by up to 43 cycles. A pixel row of the run
takes 520 + 7 x 181 = 1,787 cycles in place of 1,304, and every other part
of the run is unchanged.

Release 2.0 power goals
-----------------------

The power goals of the two-lane derivative come from one split of release 1.2's
sign-off power. Both levels were split from the power runs of their recorded
sign-off (runs/strip-eco2-01 and runs/top-eco2-01). The strip draws 95.515 mW and
the block 404.469 mW in the power window, the sweep of pixel row 1 with full pixel
traffic, at the typical corner. These are the ``power_mw`` figures of
``runs/signoff.csv``. All figures in this section are at the workload's own power,
as sign-off measures them, and not at 1.25 times.

You can repeat the split with the command below. It reads each run's instance
power table, the clock and register groups of the sign-off's power check and the
run's total. It stops with an error when a line of the table can't be read or when
the split differs from the run's ``power_mw`` by more than 0.1 mW.

.. code-block:: sh

   python3 scripts/power_split.py build/signoff/scd_eco2 \
       --block scd_strip=build/signoff/scd_strip_eco2 --record runs/signoff.csv


Classes
~~~~~~~

Every instance falls in exactly one class.

.. list-table:: Power classes
   :header-rows: 1
   :widths: 20 80

   * - Class
     - Contents
   * - Banks
     - The SRAM macros. At the top these are the two sun tables.
   * - Clock network
     - Clock buffers and inverters, clock gates and the switching of every clock
       net. The switching of a net is counted in the cell that drives it, so the
       capacitance of the registers' clock pins is in this class.
   * - Registers
     - Flip-flops. Their internal power includes the internal power of their clock
       pins.
   * - Logic
     - Every other cell, placement and hold buffers included.

A register whose clock runs draws about 5.2 uW of internal power in the window
even when its data never changes, and its share of the clock network adds about
6.2 uW more. Of the strip's 30.84 mW of register power, about 19.3 mW is this
clock-pin power of the 3,708 registers with a running clock. The 3,616 registers
behind stopped clock gates draw 7.18 mW, almost all of it in the row copy's
entries, whose inputs follow the bank read data during the sweep.


Split of the strip
~~~~~~~~~~~~~~~~~~

The units are the strip's own instances. The four banks are the bank wrappers,
each with its macro and its read data register.

.. list-table:: Strip power by unit and class, release 1.2 (mW)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Unit
     - Banks
     - Clock network
     - Registers
     - Logic
     - Total
     - Share
   * - ``u_illum``
     - 0
     - 0.134
     - 19.251
     - 4.562
     - 23.947
     - 25.1%
   * - ``u_horizon``, four lanes
     - 0
     - 0
     - 3.011
     - 0.828
     - 3.839
     - 4.0%
   * - ``u_horizon``, without the lanes
     - 0
     - 0.335
     - 1.633
     - 0.599
     - 2.567
     - 2.7%
   * - ``u_classify``
     - 0
     - 0.082
     - 1.447
     - 0.907
     - 2.436
     - 2.6%
   * - ``u_ring``, four banks
     - 30.682
     - 0.115
     - 2.546
     - 0.098
     - 33.441
     - 35.0%
   * - ``u_ring``, without the banks
     - 0
     - 0.007
     - 0.453
     - 0.681
     - 1.142
     - 1.2%
   * - Port registers
     - 0
     - 0
     - 2.466
     - 0
     - 2.466
     - 2.6%
   * - Clock tree
     - 0
     - 22.262
     - 0
     - 0
     - 22.262
     - 23.3%
   * - Buffers and ties outside the units
     - 0
     - 0
     - 0
     - 3.377
     - 3.377
     - 3.5%
   * - Spare cells
     - 0
     - 0
     - 0.037
     - 0
     - 0.038
     - 0.0%
   * - Strip
     - 30.682
     - 22.936
     - 30.844
     - 11.052
     - 95.515
     - 100%

Each lane draws 0.95 to 0.99 mW and each bank 8.26 to 8.47 mW. The banks read on
96% of the window's cycles and never write in it, and the macro's Liberty gives no
power in a cycle without an access, so the bank power is the sweep's reads.


Split of the block
~~~~~~~~~~~~~~~~~~

The sign-off counts each strip of the top at its own run's power, the 95.515 mW
above, so the four strips add 382.060 mW.

.. list-table:: Top's own power by unit, release 1.2 (mW)
   :header-rows: 1
   :widths: 50 25 25

   * - Unit
     - Power
     - Share of the top's own
   * - ``u_ingress``
     - 3.955
     - 17.6%
   * - ``u_egress``
     - 2.636
     - 11.8%
   * - ``u_sun_seq``, sun tables included (0.023)
     - 2.385
     - 10.6%
   * - ``u_axi_regs``
     - 0.792
     - 3.5%
   * - ``u_dem_loader``
     - 0.604
     - 2.7%
   * - ``u_mbist``
     - 0.378
     - 1.7%
   * - ``u_tag_fifo``, ``u_tap``, ``u_host_cmd`` and the reset units
     - 0.202
     - 0.9%
   * - Clock tree
     - 10.343
     - 46.2%
   * - Buffers and ties outside the units
     - 0.989
     - 4.4%
   * - Spare cells
     - 0.127
     - 0.6%
   * - Top's own
     - 22.409
     - 100%

.. list-table:: Block power by class, release 1.2 (mW)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Class
     - Top's own
     - Four strips
     - Block
   * - Banks
     - 0.023
     - 122.729
     - 122.753
   * - Clock network
     - 10.639
     - 91.743
     - 102.382
   * - Registers
     - 9.905
     - 123.378
     - 133.283
   * - Logic
     - 1.842
     - 44.210
     - 46.052
   * - Total
     - 22.409
     - 382.060
     - 404.469


Derivation
~~~~~~~~~~

With two lanes a sweep still reads every post once, but over twice the cycles, so
each bank reads on every other cycle of the window and its power halves. The two
lanes that go take their own cells and their share of the clock network with them.
That share is estimated from the registers, since a lane holds 119 of the strip's
3,708 registers with a running clock.

.. list-table:: Strip power at two lanes, estimate (mW)
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Change
     - Strip
   * - Release 1.2
     -
     - 95.52
   * - Half of the sweep's bank reads (30.68 / 2)
     - -15.34
     - 80.18
   * - Two lanes' cells (2 x 0.96)
     - -1.92
     - 78.26
   * - Two lanes' share of the clock network (238 / 3,708 of 22.94)
     - -1.47
     - 76.79
   * - Goal for a strip
     -
     - 77

The top's own logic does not depend on the lane count, so the block's goal is four
strips at their goal and the top's own power, 4 x 77 + 22.4 = 330.4 mW, rounded up
to 331 mW. The strip's goal keeps only 0.2 mW over the estimate. The estimate
leaves out the savings that follow from fewer reads and narrower hand-off ports, so
a strip that misses 77 mW points to a fault in the derivative and not to the goal.

.. list-table:: Release 2.0 goals
   :header-rows: 1
   :widths: 34 14 24 14 14

   * - Figure
     - Level
     - Release 1.2
     - Goal
     - Where it is set
   * - ``power_mw``
     - strip
     - 95.52 mW
     - at most 77 mW
     - strip configuration
   * - ``power_mw``
     - block
     - 404.47 mW
     - at most 331 mW
     - top configuration
   * - Static drop of the top
     - top
     - 0.962% (VSS), 0.840% (VDD)
     - at most 0.85%
     - top configuration
   * - Current density, the project's figure
     - strip
     - 77.3% of the bar
     - at most 80% of the bar
     - current-density check
   * - Current density, the project's figure
     - top
     - 88.3% of the bar
     - at most 80% of the bar
     - current-density check

If the top's drop scaled with block power, 331 mW would give 0.79% on VSS. It
does not scale exactly, because the top's own 22.4 mW stays, and in release 1.0
the worst points of both rails were the top's own cells in its west and east
columns. The drop goal is therefore judged
by the derivative's own IR run and not by this estimate.

The current-density goal does not follow from the power saving. The worst segment
of each level is a Metal1 rail that carries only the cells of its own row. At the
top that row is the north band's own logic. In the strip it lies among the clock
tree's buffers, and the clock network changes little with the lane count. You meet
the goal at the top with a denser grid or a cap on cell density in the top's own
logic areas, and in the strip by checking the rebuilt placement. Release 2.0 takes
the denser grid over the north band (the twin straps of section `Floorplan
items`_). Its effect is judged by the current-density check on the rebuilt top;
the rail's length gives about 0.6 times the current at the stack, not a measured
figure.


What the split rests on
~~~~~~~~~~~~~~~~~~~~~~~

- Power is the sign-off's, at the typical corner, from activity without cell
  delays, so glitch power is left out.
- The four strips count at the power of ``u_strip0``. The top ties that strip's
  north hand-off inputs, so its north input registers see no data, and the middle
  strips draw slightly more than the figure.
- The clock network's share of a lane is proportional to its registers. The
  rebuilt clock tree can differ.
