Mutant draw of seed 1 on release 1.4 with the survivor tests (r41)
==================================================================

In r37 the draw of seed 1 on ``monviso_1g25_lp`` caught 24 of 30 mutants, under the bar of 26,
on a bench without ``eco/survivor_tests.patch``, and with seed 2's draw running beside it. The
level's bench has had the survivor tests since (``flow/levels/monviso_1g25_lp.mk``), and the
draw was not run again. We ran it alone, on an idle machine, on the source copy of commit
``1cb669e`` (the release's RTL and tests, with the seeded-frames bench made by its patch)::

   signoff run signoff/monviso_1g25_lp.toml --only mutants --seed 1 -j 14

Result, 291 s::

   PASS  mutants      2 of 2 items passed, 291 s
   all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)
   note: all: 86.7% by the design's own bench alone, which is what binds at a release
   note: control: 80.0% by the design's own bench alone, which is what binds at a release

So seed 1 now passes the bar on the level, from 24 to 26 of 30, with control at 16 of 20 as before,
and the same by the design's own bench alone.

Survivors
---------

.. csv-table::
   :header-rows: 1
   :widths: 10 36 54

   "Mutant", "Change", "Answer"
   "3 (all)", "``stencil_lane.sv:39``: lane ``active`` stuck at 1", "the power patch's logic; argued in r37 (the lane's stages load in idle cycles, no output changes)"
   "5 (all)", "``seam_store.sv:85``: the value that ``load`` gives ``loading`` stuck at 1", "the logic of release 1.3's survivor 4 of seed 1 (``loading`` held at 1); equivalent by r32's argument"
   "9 (all)", "``recon_reader.sv:60``: ``active`` set by reset", "release 1.3's survivor 8; reached only by an R beat without an outstanding burst (r32)"
   "21 (all)", "``reset_sync.sv:28``: ``rst_n`` stuck at 1 at the test-mode reset gate", "release 1.3's survivor 19; equivalent by r32's argument"
   "90 (control)", "``recon_reader.sv:97``: ``block_start`` inverted", "as release 1.3's 90; equivalent (r32)"
   "91 (control)", "``seam_store.sv:81``: ``loading`` inverted", "as release 1.3's 91; equivalent (r32)"
   "93 (control)", "``recon_reader.sv:73``: ``tile_row[6]`` inverted", "as release 1.3's 93; equivalent (r32)"
   "95 (control)", "``fetch.sv:259``: ``rst || frame_start`` stuck at 0", "as release 1.3's 95; reached only by RVALID during reset (r32)"

Every survivor but 3 is in the logic of one of release 1.3's seed-1 survivors after r32; the
mutant numbers differ because the power patch adds expressions to the draw. The arguments
are written, not proofs; the sign-off's proof left each undecided within its time.

Not run here
------------

The other seeds on the level (r37 holds the default draw and seeds 2 and 3, before the survivor
tests).
