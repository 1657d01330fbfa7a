r11 latest and earliest clock branches at SS
============================================

The clock script measured 77.0 ps of skew at SS on r07 against the 80 ps of the
specification. This run reads the tree of the r07 layout (the same DEF as r08)
at SS with sign-off's extraction and no derates, register by register, and tries
four repairs, two of them as full layout runs in a scratch build. The
committed layout did not change.

Every register's clock pin was traced back to the first clock gate or to the
port. Arrival is midway between early and late::

  branch                              registers   latest   earliest   mean (ps)
  u_cfg.g_staging[0..7] gates         8 x 32      302.5    290.3      291.5-302.1
  u_mask_pipe.g_gate[5] gate          201         297.7    286.2      289.8
  u_mask_pipe.g_gate[4] gate          201         289.0    275.0      281.0
  lane stage gates                    64 each     up to 271.6
  all gated registers                 6,572       302.5    228.1      260.4
  ungated registers                   366         252.7    226.5      238.2

The latest registers are the APB staging words of the key table
(``u_cfg.g_staging[1].word_q[4]`` at 302.5 ps), and the earliest are ungated
registers of the key pipe and the tag state (``u_key_pipe.rsp_valid_e10`` and
``band_valid[9]`` at 226.5 ps, six buffers from the port). The full path of
each shows where the time goes::

  clk -> clkbuf_0 -> clkbuf_2_0 -> clkbuf_3_3 -> clkbuf_4_0 -> clkbuf_leaf_27    204 ps at the gate's CLK
  u_cfg.g_staging[1].u_gate.u_icg (ICGx2)                                       +35.2 ps
  clkbuf_leaf_0_u_cfg__0353 (BUFx4, 17 registers, 47 ps slew)                    +48.6 ps
  clk -> clkbuf_0 -> clkbuf_2_2_0 -> clkbuf_3_6 -> leaf_26 -> leaf_30 -> leaf_68  221 ps at rsp_valid_e10

The cause lies in the tree's structure. The tree builder counts a clock gate's
CLK pin as a sink when it measures skew (its own report gives 132 ps for ``clk``
with the gates counted, and "clk reaches a clock gate 253.2 ps before its last
register"), so it brings the gate pins close to the registers' arrival. The gate
and the leaf buffer behind it then add 80 to 85 ps to a gated branch, of which
the builder takes back only 20 to 45 ps by clocking the gate early. The wires
on the latest branch are short (7.1 ps into the gate, 5.5 ps from the leaf
buffer to the last register), so the placement of these registers adds little.

.. list-table::
   :header-rows: 1

   * - attempt
     - skew SS / TT / FF (ps)
     - hold FF (ps)
     - result
   * - r07 as built
     - 76.8 / 60.7 / 52.5
     - +1.4
     - flow's own figures on 6_3_eco with its extraction
   * - moving late gated branches to earlier taps (r07 record)
     - 79.5 to 87.6 at SS
     - not kept
     - worse
   * - the router's clock-tree repair on the routed design, skew bound 50 ps
     - 76.8 / 60.7 / 52.5
     - -6.6
     - round undone by the tool, which judges 137 ps of skew over the gate pins
   * - gates of the late branches to ICGx4, their leaf buffers to BUFx12
     - 74.7 / 59.7 / 52.1
     - +0.1
     - 2 ps gained for all of the hold margin; not kept
   * - gates whose registers come over 30 ps after the mean fed from an earlier
       tree load, at the tree stage
     - 83.4 / 59.9 / 47.1
     - +0.9
     - four staging gates moved by 1 to 2 ps only; worse after repair
   * - the same on the routed database in the ECO stage, over 25 ps after the
       mean
     - 86.2 / 60.9 / 47.7
     - +0.7
     - worse

The two retap runs were full layouts from the tree stage in a scratch build
(flow's own figures after extraction). In the second, nine gates moved: the
staging gates found no earlier tree load within 44 um, and the wire to the
one that they took made their registers later (306 to 312 ps), so that the
staging words stayed the latest branch. The key pipe's band 9 gate joined them
at 298 ps.

None of the repairs was kept, so the skew at SS stays at 77.0 ps by the
clock script (3 ps under the limit), with hold at FF +10.9 ps at sign-off. A
lasting fix needs a tree that balances each gated branch at its registers and
not at its gate pin, and an early trunk toward the staging words, which have no
earlier tree node near them. The tree builder here offers no setting for that,
and a hand-built trunk was not tried.
