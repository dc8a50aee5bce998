current-density-01: where the top's Metal1 rail current comes from
===================================================================

Why
---

The project's current-density check (``scripts/current_density.py``) misses its bar at the
release 1.3 top: 108.9% on a 0.26 um piece of a VSS Metal1 rail at (1105.88, 2804.76) in the
north band (runs/top-eco3-04, ``tb/pending`` row eco3-top-current-density). No cell near that
piece draws the current that it carries, and which part of the layout feeds it was not found.
The 1.3 top's database is not in this build folder (it takes about eight hours to rebuild
here), so the question was put to the 1.0 top, whose sign-off ran whole in this work
(runs/release-04) and whose worst Metal1 piece, VDD at (612.59, 2899.26) in the same north
band, reads 88.1% of the bar.

What was run
------------

On the drop files of ``make signoff`` at 5e7d001 (the 1.0 top, ``build/signoff/scd/ir``):

1. ``make check-current-top``: the same figures as runs/checks-06. Worst VDD Metal1 0.3082
   mA/um, 88.1% of the bar, on (612.59, 2899.26) to (614.41, 2899.26), 0.44 um wide; worst VSS
   Metal1 75.3%.

2. The current file along that rail (y = 2899.26 um, x = 520 to 720 um). The rail carries an
   almost even 0.085 to 0.108 mA over the whole 200 um, through three rail-to-grid via stacks
   (at x = 534, 614 and 694 um) that each take only 0.005 to 0.078 mA. The same holds for the
   VSS rail at y = 2804.76 um around x = 1,100 um, the rail of the 1.3 miss: 0.034 to 0.041 mA
   all along, in the 1.0 layout.

3. The drop analysis again with part of the power (``scripts/drop_split.py``, which copies the
   sign-off's own drop script, ``ir/VDD.tcl``, gives every instance outside ``--keep`` zero
   power, and runs it in a folder of its own; the solver is linear):

   ::

       python3 scripts/drop_split.py --script build/signoff/scd/ir/VDD.tcl --keep 'u_strip?' \
           --out build/checks/split/strips --at 613.5 2899.26 --radius 1.2

       drop_split: 4 instances keep their power
       segment                                                           sign-off mA    kept mA  share
       Metal1 (611.230, 2899.260) Metal1 (612.330, 2899.260)                 0.08452    0.09228 109.2%
       Metal1 (612.590, 2899.260) Metal1 (614.415, 2899.260)                 0.10850    0.10240  94.4%
       Metal1 (612.590, 2899.260) Metal2 (613.940, 2899.260)                 0.02415    0.01009  41.8%

   With the four strips alone drawing power, the worst piece carries 0.1024 of its 0.1085 mA;
   with the top's own cells alone (the strips at zero, a run of the same kind), the worst piece
   carries 0.0061 mA, the via stack at 614 um takes 0.0141 mA, and the rail piece at the via of
   534 um 0.0009 mA. With a single
   cell drawing power (``clk_tables_buffer``, 0.0323 mA), its current spreads along its row
   over more than 300 um.

What it shows
-------------

The current on the top's Metal1 rails in the north band is not the current of the cells along
them: it is the strips' supply current, about 95 mW per strip, that the rails carry beside the
upper grid. The rails run east to west and join the grid at via stacks about 80 um apart, so
each piece of rail between two stacks bridges the grid's own voltage difference between them,
and carries that difference over its resistance. By Ohm's law that current is set by the grid's east-west
gradient where the rail runs and by the rail's resistance per um, not by the via pitch (a
closer pitch shortens both the difference and the resistance). The cells' own current adds a
few percent.

So the 1.3 miss very likely has the same source, larger where its north band lies on a steeper
part of the grid's gradient. This was not run on the 1.3 top: its drop files are not in this
build. The mend then belongs to the grid of the north band (a smaller east-west gradient where
the rails run, or rails that do not bridge two stacks at different voltages), not to the cells
near the piece, which also explains why sizing the nearest clock buffer down (4d2b28a) did not
lower the figure.

Not run
-------

The split on the 1.3 top, and any change to the grid.
