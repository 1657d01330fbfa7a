r18 the released grade after the 1.2 GHz grade's changes
========================================================

``make signoff`` ran on a fresh clone of commit e129feb with an empty build
folder and an empty home directory, in 34 min 22 s. Since release 1.1 the
functional constraints take the core period from the design description,
synthesis reads the project's root for it, the floorplan holds its sizes
instead of deriving them, the bench derives the reset length and has one
more sweep, and the four-state reset check takes its period. None of this
reached the layout of ``velvetleaf_ime``: the synthesized netlist is the
same, and the final DEF is byte for byte that of release 1.1 (SHA-256
1723505a...9eb2ef).

Sign-off::

  SIGNOFF PASS velvetleaf_ime: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  PASS  goals        5 of 5 items passed
  PASS  faults       5 of 5 items passed
  PASS  record       20 of 20 items passed

The project's own checks::

  clock tree: 0 failed
  SLVT share: 1.15% of 54108 instances without tap, fill and decap cells, 1.00% of all 101017; limit 28%
  scan flush: 20 passed, 0 failed
  reset xcheck: rst_n released at 45.168 ns after 48 clk cycles of 0.941 ns
  reset xcheck: 0 unknown samples in 64 clk cycles after reset
  views match: 0 failed
  abstract match: 0 failed
  top trial: 0 failed
  own checks failed: none
  floorplan targets: 0 failed

The figures are those of r14: setup +125.2 ps at SS, hold +10.9 ps at FF,
sign-off's skew 76.0 ps, 92.5 mW, a die of 18,478.1 um2, and the crossing
bound of 10.941 ns that the record holds. ``.ci/run`` on a clean clone of
commit 5d6fba8, with an empty home directory, ran both grades in 12 min 15 s
and ended with ``15 passed, 0 failed``.
