repair-03: free DEM rows in STATUS count the row marks written
=============================================================

What was run
------------

At commit 61d438f, on the copies that ``make eco3-rtl`` and ``make l2-rtl`` write:

- ``make repair-tests`` (Verilator, two threads): the corner-case bench's seven runs on the
  1.2 RTL, the unrepaired two-lane RTL and both repaired copies.
- ``signoff run signoff/scd_eco3.toml --only lock,design,bench,coverage -j 2``, whose coverage
  takes the repair bench's runs, ``dem_free`` among them.
- ``signoff run signoff/scd_l2.toml --only lock,design,bench,coverage -j 2`` on the two-lane copy
  with the same patch, before the run was added to its coverage list.

Cause and repair
----------------

The DEM loader refused a ``DEM_HI`` or ``DEM_ROW_DONE`` from the marks written (``fill_row_q -
dem_base``), but ``STATUS`` free DEM rows came from the marks that had left the loader's queue
(``complete_rows_q - dem_base``). While a row sweep holds the banks the queue does not drain, so
a mark written then still counted as a free row: ``STATUS`` read 2 free rows where 1 and then 0
were right, and a ``DEM_HI`` was refused while ``STATUS`` showed 2. The repair
(``eco/eco3/rtl.patch``, ``scd_dem_loader``) takes the free rows from the marks written, with the
same clamp, so they equal ``32 - (W - Dbase)`` and agree with the refusal. The sweeps' own
readiness still waits for the marks that have left the queue.

The run ``dem_free`` marks rows 0 to 30, starts a scene, sends lines 0 and 1, and 140 cycles
after line 1 starts writes a post and a mark for rows 31 and 32, while that sweep holds the
banks. Before every ``DEM_HI`` and mark and after every mark it reads ``STATUS`` and holds bits
[13:8] to ``32 - (W - Dbase)`` from its own count, and each ``DEM_HI`` and mark must be refused
exactly when the read before it showed no free row. A bare ``DEM_HI`` and a mark then meet the
full ring, and after line 9 moves the window on by one row, row 33 fills it in the same way.

Results
-------

::

    repair-tests: dem_free: fails as expected in 0 s (BENCH FAIL dem_free: 12 failures, first:
      after DEM_ROW_DONE of row 31: STATUS 0x00110205 shows 2 free DEM rows, expected
      32 - (W - Dbase) = 1 with W 32 and Dbase 1)
    REPAIR TESTS PASS: all 7 runs fail as expected on build/repair/pre4
    REPAIR TESTS PASS: all 7 runs fail as expected on build/repair/pre2
    REPAIR TESTS PASS: all 7 runs pass as expected on build/eco3
    REPAIR TESTS PASS: all 7 runs pass as expected on build/l2

On the repaired copies ``STATUS`` reads 0x00110105 after row 31's mark and 0x00110005 after row
32's, each with sweep busy set, and the ``DEM_HI`` into the full ring is refused with 0 free
rows shown. Both sign-off runs passed lock, design, bench (17 of 17 items) and coverage (lines
99.7% and branches 99.1% by the sign-off bench alone).

Structural check of asynchronous samples
-----------------------------------------

``make check-async-samples`` was not run at 61d438f. The project's CI of c77268c ran it and it
failed on both repaired copies::

    VIOLATION u_dem_loader.fill_row_q[7:0] (clk, 8 bits)
        samples u_rst_clk.sync_q: clk register that the rst_n pin clears at once, taken as data
        loads 25 (aclk, clk): u_axi_regs.rdata_q (aclk), u_dem_loader.fill_row_q (clk), ...
    UNUSED allow-list entry at constraints/async_samples.allow:13: u_dem_loader.complete_rows_q* u_rst_clk.sync_q
    ASYNC SAMPLES FAIL: 1 violating registers and 1 unused allow-list entries in scd at build/l2

The register file's read of ``STATUS`` now samples the written marks in place of the marks that
have left the queue, so the allow-list entry for that read names ``fill_row_q`` (commit ac82791,
with the same reason as the other ``STATUS`` fields). The check then passes on both copies, and
its selftest still fails the 1.2 RTL at ``u_axi_regs.aclk_running_q``.

Not covered
-----------

The run writes only post 0 of each row and compares no output data, so where those posts land
is left to the sign-off bench. It never drives the window past the rows written (the clamp at
32 free rows), nor a DEM write or ``STATUS`` read in the very cycle of a sweep's start. It fails
on a line that could meet a running hold, so the waiting sweep stays with ``sweep_wait``, and
``CTRL.END``, the memory test and ``rst_n`` do not clear ``W`` or ``Dbase`` in it.
