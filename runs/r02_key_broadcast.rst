r02 key broadcast across the spine
==================================

The RTL with 20 scan chains placed at WNS -16.6 ps and TNS -66.1 ps at SS with
ideal clocks. The worst paths were the key broadcast. The key-pipe band
registers sat in the east side strip, so the k1 bands for E5 to E9 travelled
about 150 um to lanes 0 and 1, with 150 to 170 ps of buffers and wire ahead of
a stage of 630 to 700 ps::

  u_key_pipe.g_band[7].k1_q[51] -> g_lane[0].u_lane.state_e8   slack -16.6 ps
  g_lane[1].u_lane.state_e5 -> state_e6 (logic 790 ps, 16 um)  slack -11.6 ps

Fixes in r03: each lane pair gets its own copy of the band registers beside
its lanes (the remedy that the plan names for this risk), and synthesis builds
with 10% of late derate in place of 5%, so that the three-round lane stages
get margin in logic.
