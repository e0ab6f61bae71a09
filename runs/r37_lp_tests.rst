Kernel copies and mutant draws of the power patch (r37)
=======================================================

The power patch of level ``monviso_1g25_lp`` clocks each lane's kernel copy only in the first
active cycle after a reset or a shadow capture, through the flag ``kernel_stale``. A copy clocked
by the capture strobe itself would load on the same edge as the shadow kernel, take the old
kernel and stop. We checked that the bench and the port compare catch that faulty variant, and we
drew the sign-off's mutants on the level. All runs are on the copy that ``make 1g25_lp-source``
writes, at commit ``605a083`` with the patches of release 1.3 and ``lp/rtl.patch``. The port
compare used the simulator's RTL command of the make include at 4 threads, one run at a time.

Faulty kernel copies
--------------------

Each variant is a scratch copy of the level's source with one line of ``stencil_lane.sv``
changed. ``scripts/port_compare.py`` ran release 1.3's bench on release 1.3 and on the variant,
in release 1.3's sign-off configuration, so 12 runs of the design's bench and 8 of the added
benches.

.. csv-table::
   :header-rows: 1
   :widths: 30 12 12 46

   "Variant", "Bench fails", "Ports differ", "First difference (workload run unless named)"
   "copy gate enabled by ``kernel_load``", "20 of 20", "20 of 20", "clk cycle 1705 (1364.400 ns): ``m_axis_tdata`` 0c900dc40db10dc1 against 0000000000000000"
   "copy gate enabled by ``active && kernel_load``", "20 of 20", "20 of 20", "clk cycle 1705 (1364.400 ns): ``m_axis_tdata`` 0c900dc40db10dc1 against 0xxx0xxx0xxx0xxx"
   "flag set on reset only, not on ``kernel_load``", "11 of 20", "11 of 20", "``edges_w1``, clk cycle 2904 (2323.600 ns): ``m_axis_tdata`` 0dc00e120e010dfe against 0ae60ad40adf0ad9"

With the strobe alone, the copy loads the shadow kernel's reset value of 0 at the first capture
and the first frame's beats are all zero. With ``active && kernel_load`` the copy is never
clocked, because the lanes are idle at a capture, and its unknown value reaches the stream. The
third variant keeps the first frame right and misses every later kernel change, which is the
reviewer's case of a frame filtered with the previous kernel. It fails in every run that starts
a second frame with another kernel and no reset between (``edges_w1``, ``edges_w2``,
``backpressure``, ``axi_latency``, ``reset_ahb``, ``registers``, ``model_case`` and the four
seeds of the seeded-frame bench). The runs that passed with it (``workload``, ``edges_w32``,
``slow_memory``, ``reset_engine``, ``write_buffer`` and the write-buffer bench) either keep one
kernel or reset the engine between kernels. So both the bench and the port compare catch the
faulty copy, and no new test was needed.

Mutant draws
------------

We ran ``signoff run signoff/monviso_1g25_lp.toml --only lock,design,bench,coverage,mutants``
with 4 jobs, with the default draw and with ``--seed 1``, ``2`` and ``3``. The draws with seeds
1 and 2 ran at the same time, by a fault in our run script, so 8 jobs shared a loaded machine for
13 minutes. A proof still undecided after its minute counts as a survivor, so that load may have
left survivors that an idle machine would have proved equivalent. The draws before ran on the
bench without ``lp/tests.patch`` and the one after with it.

.. csv-table::
   :header-rows: 1

   "Draw", "All modules, caught", "Control, caught", "Survivors in the power patch's logic", "Time"
   "default", "30 of 30", "18 of 20", "none", "11 min 35 s"
   "seed 1", "24 of 30 (fails the bar of 26)", "16 of 20", "3, lane ``active`` stuck at 1", "14 min 30 s"
   "seed 2", "29 of 30", "14 of 20", "93, ``rst`` inverted in the shadow gate's enable", "12 min 40 s"

The other survivors are in logic that release 1.3 already had: 101 (``stencil_ctrl.sv:299``) and
108 (``write_buffer.sv:90``) of the default draw, and 3 (``stencil_ctrl.sv:332``), 102
(``recon_reader.sv:65``), 103 (``ahb_regs.sv:387``), 107 (``write_buffer.sv:90``), 108
(``stencil_ctrl.sv:361``) and 109 (``fetch.sv:200``) of seed 2, and 1 (``fetch.sv:259``), 5
(``seam_store.sv:85``), 6 (``ahb_regs.sv:178``), 9 (``recon_reader.sv:60``), 21
(``reset_sync.sv:28``), 90 (``recon_reader.sv:97``), 91 (``seam_store.sv:81``), 93
(``recon_reader.sv:73``) and 95 (``fetch.sv:259``) of seed 1. They are not answered here. Seed 1
fails the sign-off's bar of 26 of 30 over all modules, with its single new survivor among the
six. By the design's own bench alone, which binds at a release, the sign-off notes 85.0%, 80.0%
and 70.0% of control for the default draw and seeds 1 and 2.

Shadow gate without its reset (seed 2, survivor 93)
---------------------------------------------------

With ``!rst || capture`` on the enable, the shadow registers are not clocked in reset and keep
the last frame's configuration. Only ``m_axi_arcache``, ``m_axi_arprot`` and ``m_axi_arqos``
show it, while ARVALID is 0 between an engine reset and the next frame. The interface
specification, section Resets, says that an engine reset clears all engine state, and the
power recovery must keep release 1.3's ports cycle for cycle, where these outputs read 0 after
the reset. ``lp/tests.patch`` adds a check to the bench copy. From the second ``clk`` edge of an
engine reset (the fourth at time zero) until the next write to CONTROL, the three outputs must
be 0 in every cycle. Any write to CONTROL ends the check, a refused one too, so that a START
cannot make it fail falsely.

The level with the test patch, against the mutant with the same bench, by the port compare:

.. csv-table::
   :header-rows: 1

   "Design", "Runs ending with BENCH PASS", "First message (``reset_engine`` run)"
   "level with ``lp/tests.patch``", "20 of 20", ""
   "mutant 93 with ``lp/tests.patch``", "14 of 20", "ERROR reset_engine at 1006.800 ns: ARCACHE 3 ARPROT 1 ARQOS 1 after an engine reset and before START, expected 0 0 0"

The mutant failed the ``edges_w1``, ``edges_w2``, ``backpressure``, ``reset_engine``,
``reset_ahb`` and ``registers`` runs, each first at ``m_axi_arcache``.

Survivors that only run a clock more (seeds 1 and 3)
----------------------------------------------------

The arguments rest on the RTL of ``stencil_lane.sv`` as patched.

*Lane ``active`` stuck at 1 (seed 1, survivor 3 at ``stencil_lane.sv:39``).* The data gate and the flag then see every cycle as
active. This is more than a clock that runs more, because the pre-add, multiply, adder-tree and
clamp registers now load in cycles where they hold no valid pixel, so their values do change.
No output changes, for these reasons:

* ``stage_valid`` runs on the ungated clock and does not use ``active``.
* The lane is a pipeline without feedback. In the patched RTL a valid pixel sets ``active`` in
  every cycle of its flight, so the stages that carry it load on the same edges in both designs,
  and ``out_pixel`` holds the same value in every cycle with ``out_valid`` at 1.
* ``out_pixel`` is read only by the output FIFO, whose entry gates are enabled by
  ``lane_valid``, which the stencil asserts equal to ``out_valid``.
* With ``active`` at 1 the flag clears in the cycle after a capture, so the copy takes the new
  kernel that cycle instead of at the frame's first beat. The lanes hold no valid pixel in
  between, because a capture needs ``engine_busy`` at 0, which clears only after the last beat
  of the frame is taken at the stream port, and the next frame's first beat follows
  ``frame_start``.

*``kernel_stale`` set condition inverted (seed 3).* The flag is then 1 in every cycle that does
not follow a reset or a capture, so the copy is clocked in nearly every active cycle, as in
release 1.3. It changes no register value. The copy only ever loads ``cfg_kernel``, which
changes only at reset and capture edges. The lanes are idle in the capture cycle and in the
cycle after it, so the first active cycle after a capture follows a cycle without reset or
capture, and there the flag is 1 in the mutant as in the level, so both load the new kernel on
the same edge. Every further load in the mutant takes a ``cfg_kernel`` that has not changed
since, so ``lane_kernel`` is the same in every cycle. Only the copy's clock runs more.

Not run
-------

* The default draw and seeds 1 and 2 were not repeated with ``lp/tests.patch``, so the check's
  failure on mutant 93 was seen in the simulator of the port compare, not in the sign-off's own
  run of that mutant.
* The bench's run time with the new check was not measured by the sign-off's bench step. The
  check is one ``always`` block per clock, sampled at the edges the bench already samples.
* The arguments for seeds 1 and 3 were not confirmed by a port compare or a proof.
