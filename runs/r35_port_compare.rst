Ports of the power patch against release 1.3, cycle by cycle (r35)
==================================================================

The power recovery of level ``monviso_1g25_lp`` adds clock gates to release 1.3 and promises
1.3's function cycle for cycle at the ports. The bench's own checks (scoreboards, reference
model, tile cycle count) do not hold it to that promise. A gate enable one cycle late could move
every AXI request or register output by a cycle and still pass.

``scripts/port_compare.py`` runs every bench run on two designs and compares their ports. It
binds a trace into the bench that writes the value of each port of ``monviso`` whenever it
changes, at every rising edge of clk and of hclk. The trace is a program, so it samples after
the design and the bench have settled at the edge. The two clock ports are left out, since they
are what the trace samples on. Both designs run the reference's bench, so both see the same
stimulus. A run passes only when it meets all of these conditions:

* both designs exit 0 and end with BENCH PASS;
* both traces are complete and have the same number of clk and hclk cycles;
* no port differs in any cycle.

Otherwise the first differing cycle and ports are reported for each clock.
``make 1g25_lp-port-compare`` compares release 1.3's patched copy with the level's. It runs the
12 runs of the design's bench and the 4 runs of the added write-buffer bench in release 1.3's
sign-off configuration.

Run
---

We ran ``make 1g25_lp-port-compare`` at ``fb1d4a9`` with the simulator at 3 threads. The level's
flow settings, sign-off configuration and ``LEVELS`` entry are not in the repository yet, so the
run used local copies. These held the patches of release 1.3 followed by the draft RTL patch
(sha256 ``3154b45594f9803f``), the grade's layout settings, and release 1.3's sign-off
configuration without its metal-only part. The 32 simulations took 61 s in all.

.. csv-table:: Release 1.3 against the power patch, every run
   :header-rows: 1

   "Run", "clk cycles", "hclk cycles", "Result"
   "workload", 18183, 7273, "identical"
   "edges_w1", 111086, 44434, "identical"
   "edges_w2", 46578, 18631, "identical"
   "edges_w32", 50948, 20379, "identical"
   "backpressure, seed 1", 18593, 7437, "identical"
   "axi_latency, seed 2", 7761, 3104, "identical"
   "slow_memory", 7108, 2843, "identical"
   "reset_engine", 37306, 14922, "identical"
   "reset_ahb", 48183, 19273, "identical"
   "registers", 40048, 16019, "identical"
   "model_case", 8671, 3468, "identical"
   "write_buffer", 6213, 2485, "identical"
   "write-buffer bench, seed 1", 80891, 32356, "identical"
   "write-buffer bench, seed 2", 80893, 32357, "identical"
   "write-buffer bench, seed 3", 80893, 32357, "identical"
   "write-buffer bench, seed 4", 82301, 32920, "identical"

All 16 runs passed. In total the 39 traced ports were identical over 725,656 clk and 290,258
hclk cycles, and the two trace files of every run were the same byte for byte (93 MB in all)::

   PASS monviso_tb +test=workload +period_ns=0.8: identical over 18183 clk and 7273 hclk cycles
   port compare of build/1g25_lp/design.json against build/1g25_eco1/design.json: 16 runs identical, 0 failed

Seen to fail
------------

We gave the script three bad inputs, all compared with release 1.3 on the same 16 runs. Each
made it exit 1.

.. csv-table::
   :header-rows: 1

   "Design compared", "Bench", "Runs failed", "First difference (workload run unless named)"
   "power patch, shadow-register gate enable and load one cycle late", "BENCH PASS in 16 of 16", "16 of 16", "clk cycle 112 (90.000 ns): ``m_axi_arcache`` 3 against 0, ``m_axi_arprot`` 2 against 0, ``m_axi_arqos`` 5 against 0"
   "power patch, fetch-buffer gate enable one cycle late", "fails in 16 of 16", "16 of 16", "clk cycle 1705 (1364.400 ns): ``m_axis_tdata`` 0c900dc40db10dc1 against 0xxx0xxx0xxx0xxx"
   "release 1.2 (the grade)", "fails in 7 of 16", "7 of 16", "registers run, hclk cycle 1460 (2921.337 ns): ``s_ahb_hrdata`` 00000001 against 00000005"

The first variant is the case that the bench misses. Its shadow configuration loads one cycle
after the capture, so the AXI cache, protection and QoS outputs change a cycle late, before any
request is made. The bench passed every run and the traces differed in every run.

Release 1.2 against 1.3 ran 1.3's bench on both. The row interrupt fix showed first at
``s_ahb_hrdata``, where IRQ_STATUS.ROW is set in 1.2 with ROW not enabled. It did so in the
``axi_latency``, ``reset_engine``, ``reset_ahb`` and ``registers`` runs, and 1.2's bench runs
ended early with BENCH FAIL. On seeds 1, 3 and 4 of the added bench, 1.2's traces were identical
to 1.3's, yet the runs failed on exit status 1. There 1.2's write-buffer assertion fires at a
wait of 11 cycles, which release 1.3 allows (r28). The other 9 runs were identical.

Not run
-------

* Both benches hold ``scan_en`` at 0, so the gates' test enables and scan shift are not
  compared.
* The simulations are of the RTL without delays. Glitches on the gated clocks and the netlist
  were not simulated.
* Only the ports are compared, on the bench's own seeds and the simulator's seed 1. A change of
  internal state that reaches no port in these runs is not seen.
* Synthesis, equivalence, the layout and the sign-off of the level were not run.
* The target is not part of ``make ci``.
