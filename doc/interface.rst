======================================
Snow and Cloud Discriminator Interface
======================================

This document gives what you see at the ports and registers of the snow
and cloud discriminator, ``scd``, and at the ports of its hardened strip,
``scd_strip``, for integration. How the design computes its results is
given in the *Snow and Cloud Discriminator Specification*.

The document covers releases 1.0, 1.1, 1.2 and 2.0. Release 1.1 adds code
5 for a saturated pixel (section `Class codes`_), and several of its scan
chains are slightly longer (section `Scan ports`_). Release 1.2 gives a
saturated pixel shadow flag 0, so its class is 0x5, and reads revision
0x02 in ``ID`` and version 2 in the IDCODE (section `Releases and
identification`_).

Release 2.0 is a derivative of release 1.2 with two ray lanes per strip in
place of four, and it keeps release 1.2's function. Its sweep hold is
longer (``STATUS`` in section `Register map`_), the strip's hand-off ports
are narrower (section `Strip ports`_) and the strip's scan chains are
shorter. It reads revision 0x03 in ``ID`` and version 3 in the IDCODE. The
specification, section Release 2.0 derivative, lists the differences.
Otherwise the block's ports, the registers, the latency and every output
bit are the same in all four releases.


Top ports
=========

.. list-table:: Ports of ``scd``
   :header-rows: 1
   :widths: 22 7 7 9 11 44

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - west
     - 120 MHz main clock, at mid-height.
   * - ``rst_n``
     - in
     - 1
     -
     - west
     - Reset of the ``clk`` domain, active low.
   * - ``aclk``
     - in
     - 1
     -
     - north
     - 60 MHz register-file clock, ``clk`` divided by 2 with rising edges
       aligned.
   * - ``aresetn``
     - in
     - 1
     -
     - north
     - Reset of the register file, active low.
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - west
     - A beat is present.
   * - ``in_sol``
     - in
     - 1
     - ``clk``
     - west
     - The beat is the first of a line.
   * - ``in_eol``
     - in
     - 1
     - ``clk``
     - west
     - The beat is the last of a line.
   * - ``in_data``
     - in
     - 192
     - ``clk``
     - west
     - Four lanes of four 12-bit bands.
   * - ``in_tag``
     - in
     - 32
     - ``clk``
     - west
     - Line time tag, sampled with the ``in_sol`` beat.
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - east
     - A beat is present.
   * - ``out_sol``
     - out
     - 1
     - ``clk``
     - east
     - The beat carries the ``in_sol`` of its input beat.
   * - ``out_eol``
     - out
     - 1
     - ``clk``
     - east
     - The beat carries the ``in_eol`` of its input beat.
   * - ``out_data``
     - out
     - 112
     - ``clk``
     - east
     - Four lanes of class, corrected green and corrected NIR.
   * - ``out_tag``
     - out
     - 32
     - ``clk``
     - east
     - The line's tag, from its ``out_sol`` beat until the next
       ``out_sol`` beat.
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - ``aclk``
     - north
     - Write address handshake.
   * - ``s_axi_awaddr``
     - in
     - 12
     - ``aclk``
     - north
     - Write byte address.
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - ``aclk``
     - north
     - Write data handshake.
   * - ``s_axi_wdata``
     - in
     - 32
     - ``aclk``
     - north
     - Write data.
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``aclk``
     - north
     - Write byte strobes. Only 4'hF is accepted.
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - ``aclk``
     - north
     - Write response handshake.
   * - ``s_axi_bresp``
     - out
     - 2
     - ``aclk``
     - north
     - Write response, OKAY or SLVERR.
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - ``aclk``
     - north
     - Read address handshake.
   * - ``s_axi_araddr``
     - in
     - 12
     - ``aclk``
     - north
     - Read byte address.
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - ``aclk``
     - north
     - Read data handshake.
   * - ``s_axi_rdata``
     - out
     - 32
     - ``aclk``
     - north
     - Read data.
   * - ``s_axi_rresp``
     - out
     - 2
     - ``aclk``
     - north
     - Read response, OKAY or SLVERR.
   * - ``tck``
     - in
     - 1
     -
     - north
     - 10 MHz test clock, asynchronous.
   * - ``tms``, ``tdi``
     - in
     - 1, 1
     - ``tck``
     - north
     - Test mode select and test data in, sampled on the rising edge.
   * - ``tdo``
     - out
     - 1
     - ``tck``
     - north
     - Test data out, changes on the falling edge.
   * - ``trst_n``
     - in
     - 1
     -
     - north
     - Reset of the TAP, active low.
   * - ``scan_en``
     - in
     - 1
     -
     - north
     - Scan shift enable.
   * - ``test_mode``
     - in
     - 1
     -
     - north
     - Test mode. Gives the reset pins direct control of every reset.
   * - ``scan_in``
     - in
     - 36
     -
     - north
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 36
     -
     - north
     - Scan chain outputs.

The block has no other ports.


Pixel stream
============

Input beats
-----------

A line is 512 beats. Beat ``b`` carries pixels ``b``, ``512+b``,
``1024+b`` and ``1536+b`` of the line in lanes 0 to 3. A beat is taken in
every ``clk`` cycle in which ``in_valid`` is 1, and ``in_valid`` may drop
between any two beats. ``in_sol`` and ``in_eol`` are read only with
``in_valid``. ``in_tag`` is sampled with the ``in_sol`` beat.

.. list-table:: Input lane ``k`` (``in_data[48k+47:48k]``)
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Band
     - Format
   * - [11:0]
     - green
     - unsigned 12-bit reflectance
   * - [23:12]
     - NIR
     - unsigned 12-bit reflectance
   * - [35:24]
     - SWIR
     - unsigned 12-bit reflectance
   * - [47:36]
     - thermal
     - unsigned 12-bit raw count

Output beats
------------

Every beat that the block takes appears at the output 23 ``clk`` cycles
after it was at the input, the fixed latency given in the specification
(section Pipeline and latency), with its own ``in_sol`` and ``in_eol`` as
``out_sol`` and ``out_eol``. The
output never stalls and no beat is added. Beats that the block drops (see
the specification, section Behaviour at errors) never appear.

.. list-table:: Output lane ``k`` (``out_data[28k+27:28k]``)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [27:24]
     - Class. Bit 3 is the shadow flag, bits 2:0 the code (section
       `Class codes`_).
   * - [23:12]
     - Corrected green, unsigned 12-bit.
   * - [11:0]
     - Corrected NIR, unsigned 12-bit.

``out_tag`` changes only on an ``out_sol`` beat, to the tag that was
sampled with that line's ``in_sol`` beat. It holds 0 from reset to the
first ``out_sol``.

Class codes
-----------

.. list-table:: Class codes (bits 2:0 of the class)
   :header-rows: 1
   :widths: 10 30 60

   * - Code
     - Class
     - Release
   * - 0
     - land
     - every release
   * - 1
     - snow
     - every release
   * - 2
     - cloud
     - every release
   * - 3
     - water
     - every release
   * - 4
     - bright warm surface
     - every release
   * - 5
     - saturated
     - from release 1.1
   * - 6, 7
     - unused
     - never given

A pixel is saturated when its green, NIR or SWIR sample at the input (lane
bits [11:0], [23:12] or [35:24]) is 4095. The thermal band is not tested.
From release 1.1 code 5 comes ahead of every other code, and the
corrected green and NIR of a saturated pixel are the same as in release
1.0. In release 1.1 its shadow flag is the post's, so its class reads 0x5
or 0xD. In release 1.2 its shadow flag is 0, since a sample at full scale
is directly lit while the flag belongs to a post of 8 x 8 pixels, so its
class reads 0x5. Release 1.0 gives such a pixel one of codes 0 to 4. The
rules for every code are in the specification, section Classifier.


Port timing
===========

Port budgets count from the mean clock arrival at the port registers. The
internal budget is what remains of the period after the external delay and
250 ps of setup uncertainty.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 28 14 18 20 20

   * - Ports
     - Clock
     - External delay
     - Launch to capture
     - Internal budget
   * - ``in_*``
     - ``clk``
     - 3.3 ns input
     - 8.333 ns
     - 4.78 ns
   * - ``out_*``
     - ``clk``
     - 3.8 ns output
     - 8.333 ns
     - 4.28 ns
   * - ``s_axi_*`` inputs
     - ``aclk``
     - 7.5 ns input
     - 16.667 ns
     - 8.92 ns
   * - ``s_axi_*`` outputs
     - ``aclk``
     - 7.5 ns output
     - 16.667 ns
     - 8.92 ns
   * - ``tms``, ``tdi``
     - ``tck``
     - 40 ns input
     - 100 ns
     - 59.75 ns
   * - ``tdo``
     - ``tck``
     - 40 ns output
     - 50 ns (falling to rising edge)
     - 9.75 ns

Every ``in_*`` port goes to a flop in the west column and every ``out_*``
and ``s_axi_*`` output comes straight from a flop. The AXI4-Lite ports are
timed against ``aclk``, as the chip delivers it at the block's boundary.
The scan ports carry no budget. They are static in ``func`` and ``mbist``
and are timed within the 40 ns period in ``shift``.


Register file
=============

The register file is an AXI4-Lite slave with 32-bit data, on ``aclk``. It
decodes ``s_axi_awaddr[11:2]`` and ``s_axi_araddr[11:2]``, and an address
whose two low bits are not 0 is unaligned.

Responses
---------

- A write with ``s_axi_wstrb`` other than 4'hF gets SLVERR and changes
  nothing.
- A write to an unmapped or unaligned address gets SLVERR and changes
  nothing.
- A write to a read-only register gets OKAY and is ignored.
- A read of an unmapped or unaligned address returns 0 with SLVERR.
- A read of a write-only register returns 0 with OKAY.
- A write to ``CTRL``, ``ERROR``, ``DEM_HI``, ``DEM_ROW_DONE``, ``SUN_HI``
  or ``SUN_DONE`` that reaches the ``clk`` domain while that domain is in
  reset gets SLVERR and is not applied. Writes to the other registers are
  held in the register file and are applied in ``rst_n`` too.
- Other refusals are given with each register below. A refused write
  changes nothing.

Order and throughput
--------------------

The write address and the write data are accepted independently, in either
order. A write to ``CTRL``, ``ERROR``, ``DEM_HI``, ``DEM_ROW_DONE``,
``SUN_HI`` or ``SUN_DONE`` goes to the ``clk`` domain in the cycle in which
its second half is accepted, and ``s_axi_bvalid`` rises one ``aclk`` edge
after the ``clk`` side has acted on it, so a read that follows the response
sees its effect. Writes take effect in the order in which they are
accepted. A read is served only when no complete write is on its way to the
``clk`` side, and when a read and a write are presented in the same cycle,
the write goes first. A read is served in the first ``aclk`` cycle in which
no write is being issued or answered, so writes at the full rate of one
every two ``aclk`` cycles hold reads back until they pause for one cycle.
With ``s_axi_bready`` held at 1, the register file sustains one write every
two ``aclk`` cycles.

Each of ``s_axi_awready`` and ``s_axi_wready`` is low from the acceptance
of its half of a write until the write has been issued (one ``aclk`` cycle
when both halves come together), while two write responses wait for
``s_axi_bready``, and while the DEM loader queue is full. Reads are still
answered then, so you can poll ``STATUS``. A DEM write that finds the ring
full is answered with SLVERR at once and does not wait, unless the loader
queue is also full. Then it waits, like every write, until the queue has
room.

Register map
------------

.. list-table:: Registers
   :header-rows: 1
   :widths: 9 15 9 67

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - Reads 0x5CD0_0302 in release 2.0 and 0x5CD0_0204 in release 1.2.
       Bits [31:16] hold 0x5CD0, bits [15:8] the revision, bits [7:0] the
       number of ray lanes per strip. Section `Releases and
       identification`_ gives each release's value.
   * - 0x004
     - ``CTRL``
     - WO
     - [0] ``START``, [1] ``END``. ``END`` wins if both are 1. A write of
       0 does nothing.
   * - 0x008
     - ``STATUS``
     - RO
     - See the STATUS fields below.
   * - 0x00C
     - ``ERROR``
     - RW1C
     - Sticky error bits. See the ERROR fields below.
   * - 0x010
     - ``THR_NDSI``
     - RW
     - [11:0] NDSI threshold, signed Q1.10. Reset value 410 (0.4).
   * - 0x014
     - ``THR_NIR``
     - RW
     - [11:0] NIR threshold, unsigned. Reset value 450.
   * - 0x018
     - ``THR_COLD``
     - RW
     - [11:0] thermal threshold, unsigned. Reset value 2800.
   * - 0x01C
     - ``THR_BRIGHT``
     - RW
     - [11:0] brightness threshold, unsigned. Reset value 1600.
   * - 0x020
     - ``DEM_POS``
     - RW
     - [7:0] post index, ``64 * strip + column``. Reset value 0, also
       after ``aresetn``.
   * - 0x024
     - ``DEM_LO``
     - WO
     - Bits [31:0] of the post, staged. Holds until the next ``DEM_LO``
       write or ``aresetn``, so posts with the same low word need only
       ``DEM_HI``.
   * - 0x028
     - ``DEM_HI``
     - WO
     - Bits [63:32] of the post. Queues the post at ``DEM_POS`` for the
       row being written, then ``DEM_POS`` increments modulo 256. After
       ``aresetn`` it is answered SLVERR and changes nothing until
       ``DEM_LO`` is written again.
   * - 0x02C
     - ``DEM_ROW_DONE``
     - WO
     - Queues the row-complete mark behind the row's posts. Data is
       ignored.
   * - 0x030
     - ``SUN_ADDR``
     - RW
     - [9] table, [8:0] index. Reset value 0, also after ``aresetn``.
   * - 0x034
     - ``SUN_LO``
     - WO
     - Bits [31:0] of the sun word, staged. Holds until the next
       ``SUN_LO`` write or ``aresetn``.
   * - 0x038
     - ``SUN_HI``
     - WO
     - Bits [63:32] of the sun word. Writes the word at ``SUN_ADDR``, then
       the index increments modulo 512 and the table bit stays. After
       ``aresetn`` it is answered SLVERR and changes nothing until
       ``SUN_LO`` is written again.
   * - 0x03C
     - ``SUN_DONE``
     - WO
     - [0] table. Marks that table loaded.
   * - 0x040
     - ``MBIST_FAIL``
     - RO
     - [17:0] fail bit per SRAM of the last test that ran. Bit ``4k+b``
       is bank ``b`` of strip ``k``, bits 16 and 17 are sun tables 0
       and 1.

Unused bits read 0 and are ignored on writes. The threshold registers read
back their 12 bits with zeros above, not sign-extended.

.. list-table:: STATUS fields
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Name
     - Meaning
   * - [0]
     - ready
     - The priming sweep has ended and lines are classified.
   * - [1]
     - priming
     - A scene has started and its priming sweep is running.
   * - [2]
     - sweep busy
     - The sequencer holds a sweep word, for the sweep hold given in the
       specification (section Sweep length). The hold is 722 ``clk``
       cycles across track and 526 along track in releases 1.0 to 1.2
       (four lanes), and 1,232 and 1,038 cycles in release 2.0 (two
       lanes). A ``CTRL.START`` is refused while this bit is 1. After
       ``CTRL.END`` it stays 1 until the hold ends.
   * - [3]
     - mbist busy
     - A test has been requested and has not ended, including the wait
       for the sweep hold after ``CTRL.END``. A refused request does not
       set it.
   * - [4]
     - mbist done
     - A test has ended. Holds until the next request that is not
       refused, or ``rst_n``.
   * - [5]
     - mbist fail
     - The last test found a fault in at least one SRAM.
   * - [13:8]
     - free DEM rows
     - Rows that you may still write, ``32 - (W - Dbase)``, 0 to 32.
   * - [16]
     - sun table 0 loaded
     - Table 0 is marked loaded.
   * - [17]
     - sun table 1 loaded
     - Table 1 is marked loaded.
   * - [18]
     - active table
     - The table from which the sequencer reads.
   * - [31:20]
     - line index
     - The index of the latest line of the scene (the number of lines
       started less one), modulo 4096. It is 0 before the first line.

A refused test request leaves bits [4] and [5] and ``MBIST_FAIL`` as they
were, so they always describe the last test that ran.

.. list-table:: ERROR fields
   :header-rows: 1
   :widths: 12 22 66

   * - Bit
     - Name
     - Set when
   * - [0]
     - ``EARLY``
     - A beat arrives before ready, with no memory test running.
   * - [1]
     - ``LINE_LENGTH``
     - A line has other than 512 beats (a new ``in_sol`` before 512 beats,
       or a beat past 511), ``in_eol`` comes with a beat other than 511,
       or a beat arrives after ready and before the first ``in_sol``.
   * - [2]
     - ``SUN_UNDERRUN``
     - A sun table becomes active while it is not loaded.
   * - [3]
     - ``DEM_UNDERRUN``
     - A sweep starts while row ``Dbase+30`` is not complete.
   * - [4]
     - ``MBIST_BEAT``
     - A beat arrives while the memory test runs.

Writing 1 to a bit clears it. If the bit is set again in the same cycle,
it stays set. The error bits are cleared by ``rst_n`` and not by
``aresetn``.

Data formats
------------

.. list-table:: DEM post (64 bits)
   :header-rows: 1
   :widths: 14 30 56

   * - Bits
     - Field
     - Format
   * - [15:0]
     - ``h``, elevation
     - unsigned, 1 m
   * - [27:16]
     - ``nx``
     - signed Q1.10 (1.0 = 1024)
   * - [39:28]
     - ``ny``
     - signed Q1.10
   * - [51:40]
     - ``nz``
     - signed Q1.10
   * - [63:52]
     - ``c``, C-correction factor
     - unsigned Q2.10

.. list-table:: Sun word (64 bits, one per line)
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Format
   * - [11:0]
     - ``sx``
     - signed Q1.10
   * - [23:12]
     - ``sy``
     - signed Q1.10
   * - [35:24]
     - ``sz``
     - signed Q1.10, the cosine of the sun zenith angle
   * - [36]
     - ``axis``
     - 0 along-track rays, 1 across-track rays
   * - [37]
     - ``major_dec``
     - the major coordinate decreases along the ray
   * - [38]
     - ``minor_dec``
     - the minor coordinate decreases along the ray
   * - [45:39]
     - ``slope``
     - unsigned Q0.7, minor steps per major step
   * - [52:46]
     - ``frac0``
     - unsigned Q0.7, start value of the minor accumulator
   * - [63:53]
     - ``d``
     - unsigned 11-bit height drop per step, 1 m


Loading the DEM and the sun tables
==================================

A DEM row of the swath is 256 posts. You write each post as ``DEM_LO``
then ``DEM_HI``, in any order of ``DEM_POS``, and then write
``DEM_ROW_DONE``. Rows are numbered in the order of their marks, from 0
after reset, scene end or a memory test. A post that you do not write
keeps what its slot held. Pixel row ``P`` (lines ``8P`` to
``8P+7``) uses DEM row ``P+15``.

A ``DEM_HI`` or ``DEM_ROW_DONE`` write is refused with SLVERR when the
ring is full (``STATUS`` shows no free DEM rows) or while the memory test
runs. Before a scene you may write rows 0 to 31. During a scene one row
becomes free at the start of each pixel row's sweep, and the row must be
complete before the next sweep starts, 4,096 cycles later at full line
rate. A scene of ``N`` pixel rows needs DEM rows 0 to ``N+30``.

A sun word is written as ``SUN_LO`` then ``SUN_HI`` at the address in
``SUN_ADDR``, and a table is marked loaded by ``SUN_DONE``. Line ``L`` of a
scene uses table ``(L / 512) mod 2`` at index ``L mod 512``. A
``SUN_HI`` or ``SUN_DONE`` write is refused with SLVERR while the memory
test runs, or when it addresses the active table while a scene runs.

To start a scene, load DEM rows 0 to 30 and sun table 0, then write
``CTRL.START``. The B response comes after every earlier DEM write has left
the loader queue. The write is refused with SLVERR if a scene runs,
``STATUS`` shows sweep busy, the memory test runs, fewer than 31 rows are
complete or table 0 is not loaded. Wait until ``STATUS`` shows ready
before you send the first line.
Load table 1 before line 511 starts, and each later table before the last
line of the segment ahead of it.

To end a scene, write ``CTRL.END``. It is always accepted. It frees all 32
rows, discards the loader queue and marks both sun tables unloaded, so
you reload both for the next scene.


Where requests meet
===================

The table gives the outcome wherever two requests can meet on one
address or resource, or states that the order is free. Events of the pixel
stream (a line start, a sweep start or a table switch) take effect before a
register write that reaches the ``clk`` domain in the same cycle, and the
write is judged against the new state.

.. list-table:: Meeting requests
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - DEM posts and the row-complete mark
     - The mark is queued behind the posts written before it and takes
       effect (the row counts as complete) when it leaves the queue. Posts
       written after the mark belong to the next row, even while the mark
       is still queued.
   * - DEM write and a sweep start
     - The start takes effect first, so a write in that cycle is judged
       against the new window base.
   * - Row-complete mark and a sweep start
     - A mark that leaves the queue in the cycle of the start does not
       count for that start's underrun check.
   * - Loader, sweep, corrector fill and memory test on a bank
     - One user per cycle by fixed priority: memory test, sweep, corrector
       fill, loader. The loader waits, and the others never meet in
       normal operation.
   * - Sun write and the sequencer's read
     - They never meet, since a write to the active table is refused
       during a scene. A table that becomes active in the same cycle as
       a write counts as active.
   * - Sun write and the table switch that clears a loaded flag
     - The switch takes effect first. A ``SUN_DONE`` to the table that has
       just become inactive sets its flag again.
   * - Memory test and pixel beats
     - Beats are dropped and set ``MBIST_BEAT``.
   * - Memory test and DEM or sun writes
     - Writes are refused with SLVERR. The test's start clears the DEM
       rows, the loader queue and both sun loaded flags.
   * - Memory test request and ``CTRL.START`` in the same cycle
     - The scene starts and the test is refused.
   * - ``CTRL.START`` and queued DEM writes
     - The start waits until the queue is empty and is then judged.
   * - ``CTRL.END`` and queued DEM writes
     - The queue is discarded. Writes accepted after the end belong to the
       new rows from 0.
   * - ``CTRL.END`` and a running sweep
     - The sweep runs to its end and its result is not used. ``STATUS``
       shows sweep busy until the hold ends, and a ``CTRL.START`` before
       then is refused with SLVERR.
   * - Memory test request after ``CTRL.END``
     - The test waits until the sweep hold ends and then starts.
       Meanwhile ``STATUS`` shows mbist busy and DEM and sun writes are
       refused.
   * - Write address and write data
     - The order is free. The write goes ahead when its second half is
       accepted.
   * - Read and write
     - A read waits while a complete write is on its way to the ``clk``
       side. A read and a write presented in the same cycle are served
       write first.
   * - Read of ``STATUS``, ``ERROR`` or ``MBIST_FAIL`` and a change in the
       ``clk`` domain
     - The order is free. The read returns the value from before or after
       the change, never a mix within one field. The one exception is a
       read in the ``aclk`` cycle in which ``rst_n`` falls, which can
       return a field partly cleared.
   * - ``ERROR`` clear and a new error on the same bit
     - The bit stays set.
   * - Threshold write and a line start
     - The order is free. A line uses each threshold whole, either the old
       or the new value. Write the thresholds between scenes, or between
       lines if you accept that order.


Resets at the ports
===================

The minimum length and the domain-wide effect of each reset are given in
the specification, section Resets. No port accepts a transfer while the
logic behind it is in reset, apart from a write at the first ``aclk`` edge
after ``rst_n`` falls, which the table's ``rst_n`` row for ``s_axi_*``
describes.

.. list-table:: Ports during and after reset
   :header-rows: 1
   :widths: 18 14 34 34

   * - Ports
     - Reset
     - During reset
     - First cycles after reset
   * - ``in_*``
     - ``rst_n``
     - Beats are ignored and set no error.
     - Beats at the first two ``clk`` edges after ``rst_n`` rises are
       ignored. Later beats are dropped and set ``EARLY``, since no scene
       runs.
   * - ``out_*``
     - ``rst_n``
     - ``out_valid``, ``out_sol`` and ``out_eol`` are 0 from the moment
       ``rst_n`` falls, and ``out_tag`` from the first ``clk`` edge after
       it.
     - No beat appears until a scene runs.
   * - ``s_axi_*``
     - ``aresetn``
     - ``awready``, ``wready`` and ``arready`` are 0, ``bvalid`` and
       ``rvalid`` are 0. A pending response is dropped.
     - An access presented in the first cycle after ``aresetn`` rises
       waits until the register file leaves reset and is then handled
       normally. ``DEM_POS`` and ``SUN_ADDR`` read 0, and the staged low
       words are 0. ``DEM_HI`` and ``SUN_HI`` are answered SLVERR and
       change nothing until the matching low word is written again.
   * - ``s_axi_*``
     - ``rst_n``
     - ``awready`` and ``wready`` change only at ``aclk`` edges. They are
       0 from the first ``aclk`` edge after ``rst_n`` falls, so a write
       can still be accepted at that edge. Reads are answered with the reset values of the ``clk`` domain. A
       write that reaches the ``clk`` side in reset is answered with
       SLVERR and not applied.
     - Writes are accepted again about 6 ``clk`` cycles and 1 or 2
       ``aclk`` cycles after ``rst_n`` rises. A write presented earlier
       waits and is then handled normally.
   * - ``tms``, ``tdi``, ``tdo``
     - ``trst_n``
     - The TAP is in Test-Logic-Reset and ``tdo`` is 0.
     - The TAP stays in Test-Logic-Reset for the first two rising edges of
       ``tck`` after ``trst_n`` rises, while its reset is released. Hold
       ``tms`` at 1 for those two edges.


Test access port
================

The TAP has the IEEE 1149.1 state machine, instruction register, BYPASS
and IDCODE, but no boundary-scan register, so SAMPLE/PRELOAD, EXTEST and
every other unlisted code select BYPASS. Its instruction register has 4
bits, and its reset value is IDCODE. Capture-IR loads 4'b0001. ``tdo``
changes on the falling edge of ``tck``.

.. list-table:: Instructions
   :header-rows: 1
   :widths: 20 20 60

   * - Code
     - Instruction
     - Data register
   * - 4'b0001
     - IDCODE
     - 32-bit device identification, 0x35CD_0001 in release 2.0 and
       0x25CD_0001 in release 1.2.
   * - 4'b1000
     - MBIST
     - 21-bit MBIST register.
   * - 4'b1111
     - BYPASS
     - 1-bit bypass, captures 0.
   * - Others
     - BYPASS
     - 1-bit bypass, captures 0.

The IDCODE holds the version in bits [31:28], part number 0x5CD0 in bits
[27:12], the manufacturer field 0x000 in bits [11:1] and 1 in bit 0. The
manufacturer field is replaced by the chip's JEDEC code at integration.

Releases and identification
---------------------------

Software and test tell the releases apart by the ``ID`` register's
revision and the IDCODE's version. Releases 1.0 and 1.1 carry the same
values, so the saturated class of release 1.1 cannot be told from them.
Releases 1.2 and 1.3 carry the same values too, since 1.3 only brings the
block's behaviour in line with this document.
The low byte of ``ID`` is the number of ray lanes per strip, 4 in releases
1.0 to 1.2 and 2 in release 2.0, and the sweep hold follows from it. The
scan chains of release 2.0 differ in length from those of release 1.2, so
a tester reads the IDCODE before it shifts them.

.. list-table:: Identification of each release
   :header-rows: 1
   :widths: 12 22 22 44

   * - Release
     - ``ID``
     - IDCODE
     - Function
   * - 1.0
     - 0x5CD0_0104
     - 0x15CD_0001
     - Classes 0x0 to 0x4, with the post's shadow bit.
   * - 1.1
     - 0x5CD0_0104
     - 0x15CD_0001
     - Adds code 5 for a saturated pixel. Its shadow bit is the post's, so
       it reads 0x5 or 0xD.
   * - 1.2
     - 0x5CD0_0204
     - 0x25CD_0001
     - A saturated pixel reads class 0x5, its shadow bit 0.
   * - 1.3
     - 0x5CD0_0204
     - 0x25CD_0001
     - Release 1.2's function, with seven defects repaired (the
       specification's section Verification lists their cases).
   * - 2.0
     - 0x5CD0_0302
     - 0x35CD_0001
     - Release 1.3's function with two ray lanes per strip. The sweep
       hold is longer, the strip's hand-off ports are narrower and its
       scan chains are shorter.

.. list-table:: MBIST register
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Capture
     - Update
   * - [20]
     - request (the request is raised)
     - 1 raises the request. 0 has no effect, so a test cannot be
       cancelled.
   * - [19]
     - refused
     - ignored
   * - [18]
     - done
     - ignored
   * - [17:0]
     - fail bit per SRAM, numbered as in ``MBIST_FAIL``
     - ignored

Raising the request clears the TAP's copies of done, refused and fail. The
request stays raised until the TAP sees the synchronized done, and then the
TAP copies refused and the fail bits and lowers the request. The words
that it copies hold still from the rise of done until the next test ends,
``rst_n`` included. If ``rst_n`` clears done after the TAP has sampled it,
the TAP reports the refusal or result of the test that raised done. If
``rst_n`` clears done before that, the request stays raised and the TAP
reports the test that starts when ``rst_n`` ends. In the first case the
request can still be raised when ``rst_n`` ends, and the test that it then
starts shows its result only in ``STATUS`` and ``MBIST_FAIL``. A request
made before the previous handshake has finished starts its test once it
has. A 1 written while the request is still raised changes nothing. The
test is refused while a scene runs, and the TAP then reports done 1,
refused 1 and fail bits 0. Otherwise it clears the DEM
rows, the loader queue and both sun loaded flags, runs March C- over all
18 SRAMs and reports per SRAM. ``STATUS`` and ``MBIST_FAIL`` show the same
result over AXI4-Lite.

The TAP differs from IEEE 1149.1 in two points. ``tdo`` is driven 0 outside
Shift-IR and Shift-DR, where the standard makes it inactive (high
impedance). The instruction register and the MBIST request are updated on
the rising edge of ``tck`` that leaves Update-IR or Update-DR, half a
``tck`` cycle later than the falling edge in that state that the standard
names. The later update is not visible at the pins, because nothing uses the
new instruction or request before that edge.


Scan ports
==========

``scan_in`` and ``scan_out`` carry 36 chains of at most about 1,000 flops.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Chains
   * - ``[8k+7:8k]``
     - The eight chains of strip ``k``, about 912 flops each in release
       1.0 and 866 to 869 in release 2.0 (bits [31:0] for the four
       strips).
   * - [34:32]
     - The top's three ``clk`` chains.
   * - [35]
     - The top's ``aclk`` chain.

In release 1.1 the new flops and the spare flops join the chains of their
nearest neighbours, so several chains of the strip and the top grow by a
few flops each. The specification, section Chain lengths, gives every
chain's length in releases 1.0 and 1.1.

A strip of release 2.0 has fewer flops, and its spare flops are stitched
into its chains like any other flop. Chain ``c`` of strip ``k`` is bit
``8k+c`` of ``scan_in`` and ``scan_out``.

.. list-table:: Strip scan chains in release 2.0
   :header-rows: 1
   :widths: 30 70

   * - Chain ``c``
     - Flops
   * - 0 to 6
     - 869 each
   * - 7
     - 866

.. Release 2.0: replace the next sentence with the lengths of chains 32 to
   35 once the top's layout is stitched.

The lengths of the top's own chains (bits [35:32]) in release 2.0 are
given with the top's layout.

The TAP's ``tck`` flops are not scanned. ``scan_en`` shifts every chain
and opens every clock gate. ``test_mode`` passes the reset pins straight to
the reset synchronizers' outputs.


Strip ports
===========

The strip is instantiated four times with no parameter override. All its
ports use ``clk`` and its reset is synchronous.

.. list-table:: Ports of ``scd_strip``
   :header-rows: 1
   :widths: 22 7 7 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, from the top's two-stage reset pipeline. Beats
       are accepted from the first cycle in which ``rst_n`` is 1 at this
       port.
   * - ``strip_id``
     - in
     - 2
     - Strip position, tied to ``k`` for ``u_strip<k>``.
   * - ``px_valid``, ``px_sol``, ``px_eol``
     - in
     - 1 each
     - Pixel lane markers.
   * - ``px_row``
     - in
     - 1
     - With ``px_sol``, the line is the first of a pixel row (line
       ``8P``).
   * - ``px_data``
     - in
     - 48
     - Green [11:0], NIR [23:12], SWIR [35:24], thermal [47:36].
   * - ``cl_valid``, ``cl_sol``, ``cl_eol``
     - out
     - 1 each
     - Class lane markers.
   * - ``cl_data``
     - out
     - 28
     - Class [27:24], corrected green [23:12], corrected NIR [11:0].
   * - ``sun_vec``
     - in
     - 36
     - The line's ``sx`` [11:0], ``sy`` [23:12], ``sz`` [35:24] (sun word
       bits [35:0]). Must carry the line's value in the cycle in which the
       line's ``px_sol`` beat is at this port. The strip takes its own copy
       then.
   * - ``sun_start``
     - in
     - 1
     - One-cycle pulse that starts a sweep. Each strip adds its own skew.
   * - ``sun_sweep``
     - in
     - 28
     - Sweep word, sun word bits [63:36] (``axis`` in bit 0, ``d`` in
       bits [27:17]). Held from ``sun_start`` until the sweep has ended
       in every strip.
   * - ``sun_base``
     - in
     - 5
     - Window base slot ``B``. Changes only with ``sun_start`` and holds
       until the next. The corrector's row is slot ``(B + 15) mod 32``.
   * - ``dem_valid``
     - in
     - 1
     - A post is offered.
   * - ``dem_ready``
     - out
     - 1
     - Registered. The post is taken in a cycle with ``dem_valid`` and
       ``dem_ready`` both 1. See the timing below.
   * - ``dem_slot``
     - in
     - 5
     - Ring slot, 0 to 31.
   * - ``dem_col``
     - in
     - 6
     - Local post column, 0 to 63.
   * - ``dem_data``
     - in
     - 64
     - The post.
   * - ``cfg_thresh``
     - in
     - 48
     - NDSI [11:0] (signed), NIR [23:12], cold [35:24], bright [47:36],
       from the top's copy loaded at each ``in_sol``. Must hold the line's
       values in the cycle in which the line's ``px_sol`` beat is at this
       port.
   * - ``bist_en``
     - in
     - 1
     - The memory test owns the four banks.
   * - ``bist_we``, ``bist_re``
     - in
     - 1 each
     - Write or read all four banks this cycle.
   * - ``bist_addr``
     - in
     - 9
     - Bank address.
   * - ``bist_data``
     - in
     - 1
     - Background written to all 64 bits, 0 or 1.
   * - ``bist_check``, ``bist_expect``
     - in
     - 1 each
     - Compare the read data of every bank with ``bist_expect`` in all 64
       bits. Given 3 cycles after the read.
   * - ``bist_clear``
     - in
     - 1
     - Clears the fail bits.
   * - ``bist_fail``
     - out
     - 4
     - Sticky fail bit per bank.
   * - ``hn_max_in``, ``hn_valid_in``
     - in
     - 16W, W
     - Running maxima (16 bits per lane) from the north neighbour.
   * - ``hn_max_out``, ``hn_valid_out``
     - out
     - 16W, W
     - Running maxima to the north neighbour.
   * - ``hs_max_in``, ``hs_valid_in``
     - in
     - 16W, W
     - Running maxima from the south neighbour.
   * - ``hs_max_out``, ``hs_valid_out``
     - out
     - 16W, W
     - Running maxima to the south neighbour.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. It also opens the strip's clock gates.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - The strip's eight scan chains.

``W`` is the number of lanes at the hand-off ports.

.. list-table:: Hand-off lanes
   :header-rows: 1
   :widths: 25 25 25 25

   * - Release
     - Ray lanes (``LANES``)
     - Hand-off lanes ``W``
     - Bits of each maximum port
   * - 1.0 to 1.2
     - 4
     - 4
     - 64
   * - 2.0
     - 2
     - 2
     - 32

In releases 1.0 to 1.2 the hand-off ports are four lanes wide for any
``LANES``, and unused lanes are tied to 0. In release 2.0 they are
``LANES`` lanes wide, so no pin or tie cell serves an absent lane. In every
release lane ``i`` uses bits ``[16i+15:16i]`` and valid bit ``i``, so each
lane of release 2.0 keeps the pins that it has in release 1.0. The end
strips' unused hand-off inputs are tied to 0 in the top, and their unused
outputs are left open.

A valid bit of 1 marks a maximum sent to the neighbour on that port in that
cycle, and the receiver reads a maximum only with its valid bit.
``hn_max_out`` and ``hs_max_out`` carry the same value, so the valid bits
give the direction, and ``hn_valid_out[i]`` and ``hs_valid_out[i]`` are
never 1 together. In releases 1.0 to 1.2 the maximum outputs are loaded
with every lane's running maximum in every cycle. In release 2.0 each
lane's 16 bits are one register, loaded only in a cycle in which the lane
sends, and they hold that value until its next send. This register has no
reset, so its bits are unknown in simulation until the lane first sends.

Strip timing
------------

In this section cycle ``t`` is the cycle in which a signal is at the
strip's port, and edge ``n`` is the rising edge of ``clk`` that starts cycle
``n``. ``H`` is the across-track sweep hold of the specification (section
Sweep length), 722 cycles in releases 1.0 to 1.2 and 1,232 in release 2.0.
An along-track sweep is shorter, so the bounds below hold for both axes.

.. list-table:: Strip port timing
   :header-rows: 1
   :widths: 34 66

   * - Event
     - Rule
   * - Sweep and loader
     - ``dem_ready`` is 0 from cycle 2 after ``sun_start`` until the
       strip's sweep is done, at the latest in cycle ``H + 1`` after
       ``sun_start``.
   * - Sweep and corrector fill
     - A ``px_sol`` beat with ``px_row`` must not be at the port before
       cycle ``H - 8`` after a ``sun_start``. The fill starts 2 cycles
       after the beat reaches the strip's input register and reads the
       banks for 64 cycles, with ``dem_ready`` at 0. A beat in cycle
       ``H - 8`` starts the fill's reads in cycle ``H - 5``, after the
       last sweep read, which comes in cycle ``H - 6`` at the latest. If
       the fill meets the sweep on a bank, the sweep keeps the bank and
       the fill waits, so posts of the line may reach the row copy too
       late.
   * - Beats past 511
     - The strip's beat counter stops at 511, so later beats of the line
       use post 63 and shadow bit 63.
   * - Memory test access
     - ``bist_we`` or ``bist_re`` with ``bist_en`` in cycle ``t``
       accesses all four banks at ``bist_addr``. The macros sample the
       access at edge ``t+3``. A write stores ``bist_data`` in all 64
       bits.
   * - Memory test compare
     - ``bist_check`` and ``bist_expect`` in cycle ``t+3`` judge the read
       issued in cycle ``t``. ``bist_fail[b]`` is sticky and shows a
       mismatch of bank ``b`` from cycle ``t+6``.
   * - Memory test clear
     - ``bist_clear`` in cycle ``c`` clears the fail bits from cycle
       ``c+3``. A mismatch whose ``bist_check`` is in cycle ``c`` still
       sets its bit.
   * - Memory test start
     - ``dem_ready`` is 0 from 2 cycles after ``bist_en`` rises. ``bist_en``
       stops a running sweep or corrector fill.

.. list-table:: Sweep bounds at the strip's port, in cycles after ``sun_start``
   :header-rows: 1
   :widths: 40 18 21 21

   * - Event
     - Cycle
     - Releases 1.0 to 1.2
     - Release 2.0
   * - Last sweep read, at the latest
     - ``H - 6``
     - 716
     - 1,226
   * - Earliest ``px_sol`` beat with ``px_row``
     - ``H - 8``
     - 714
     - 1,224
   * - First fill read from a beat in cycle ``H - 8``
     - ``H - 5``
     - 717
     - 1,227
   * - Sweep done, at the latest
     - ``H + 1``
     - 723
     - 1,233

Every strip output comes straight from a flop, and the top drives every
strip input from a flop (``strip_id`` is a constant). The top registers the
strip's ``cl_*``, ``dem_ready`` and ``bist_fail``. Between strips the
hand-off nets are wires from the sender's flop to the receiver's input
flop. Each boundary path is therefore one flop-to-flop path split between
the strip and the top. The top is timed with the strip's timing view, and flat timing
across the hierarchy is checked separately.
