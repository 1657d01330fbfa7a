r17 core reset minimum at both clock periods
============================================

The testbench now takes the core reset minimum from the period that it runs
at, by the specification's rule ceil(40 ns / T) + 5, and prints it in each
run's first line (``test resets seed 1 clock period 0.833 ns core reset 54
cycles``). At 0.941 ns the rule gives 48 cycles, which is what the bench
applied before, so the released grade's runs drive exactly the same stimulus
up to the end of the resets test. That test gained a last sweep in which
``rst_n`` and ``apb_rst_n`` fall together while a commit waits, at every core
cycle offset of the APB handshake (0 to span + 24, where an APB read took 63
to 64 core cycles at 0.941 ns and 72 to 73 at 0.833 ns, and a commit's whole
handshake 58 to 59 and 66). The resets runs take 176 to 178 us of simulated
time instead of 103 to 104 us.

``signoff run --only design,bench`` before and after the change (15 of 15
items passed in each)::

  figure                      0.941 ns before   0.941 ns after   0.833 ns after
  bench_throughput_gbps       34.006            34.006           38.415 (goal 38.4)
  return latency (cycles)     10                10               10
  request latency (cycles)    2                 2                2
  workload window (ns)        5463.4-9227.4     5463.4-9227.4    5397.8-8729.8
  rtl_simulation_s            6.976             9.225            9.273

``--only mutants,coverage`` gave the same result for both configurations:
30 of 30 mutants caught (two set aside), 19 of 20 in control logic (mutant
99 survives, as in release 1.1), lines 100% (294 of 294) and branches
98.6% (70 of 71).

The review's case
-----------------

Finding G1 says that at 0.833 ns a 48-cycle core reset no longer covers the
APB crossing, so a commit waiting for its acknowledge could be seen again
after the reset. The case was run once with the bench forced to 48 cycles at
0.833 ns, in a scratch copy that was not committed, with the resets test at
seeds 1 to 6 and the stale test at seeds 1 to 3. Each resets run started 42
core resets (84 with the new sweep) with the request high.

The stale commit did not show, and every run ended with BENCH PASS. In the
RTL the core's reset rises two ``clk`` edges after ``rst_n`` falls, the APB
side sees it through two ``apb_clk`` flops and drops ``cross_req`` at the
next ``apb_clk`` edge, and the core's request synchronizer, which has no
reset, keeps following ``cross_req`` through the reset. In simulation the
request fell at most 30.9 ns after ``rst_n`` and its synchronized copy at
most 32.2 ns after, while the first edge out of a 48-cycle reset came at
41.7 ns, 11 edges later. The specification's 42.5 ns also allows one
``apb_clk`` edge and one ``clk`` edge of metastability and one lost reset
edge at each end, which a simulation without delays never produces. Had the
synchronized request still been high at the first edge out of reset, the
core would have taken it as a new access and committed the staged key,
which the reset had cleared, into slot 0.

Cut further in the same scratch copy, the margin fell to 3 edges at 40
cycles and 0 at 37. At 36 cycles a stale capture happened in every seed (a
read, without effect, in seeds 1 and 3, and a commit in seed 2), and at 34
cycles stale commits showed in all three seeds, in the core-only and in the
both-resets sweeps. The bench's read of the slot-valid flags after each
reset caught every one::

  ERROR cycle 20102: read 02c after core reset: got 00000001 pslverr 0, expected 00000000
  BENCH FAIL (1 errors)

So the bench exercises the window and catches a stale commit, but at 37 to
53 cycles only metastability, which the rule covers, can make one. The
grade's minimum of 54 cycles rests on the specification's derivation, and
the bench holds every reset run to it.

The four-state reset check now also runs at the grade's period and reset
length::

  reset xcheck: rst_n released at 44.982 ns after 54 clk cycles of 0.833 ns
  reset xcheck: 0 unknown samples in 64 clk cycles after reset
  reset xcheck: rst_n released at 45.168 ns after 48 clk cycles of 0.941 ns
  reset xcheck: 0 unknown samples in 64 clk cycles after reset

Given no period, the check stops with ``reset xcheck: FAIL``.
