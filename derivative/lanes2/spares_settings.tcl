# cluster mix: label, cell, inputs on the tie net
set spare_mix {
  inv0   INVx2_ASAP7_75t_L   {A}
  inv1   INVx2_ASAP7_75t_L   {A}
  nand0  NAND2x1_ASAP7_75t_L {A B}
  nand1  NAND2x1_ASAP7_75t_L {A B}
  nor0   NOR2x1_ASAP7_75t_L  {A B}
  nor1   NOR2x1_ASAP7_75t_L  {A B}
  and    AND2x2_ASAP7_75t_L  {A B}
  or     OR2x2_ASAP7_75t_L   {A B}
  aoi22  AOI22x1_ASAP7_75t_L {A1 A2 B1 B2}
  oai22  OAI22x1_ASAP7_75t_L {A1 A2 B1 B2}
  xor    XOR2x1_ASAP7_75t_L  {A B}
  buf    BUFx4_ASAP7_75t_L   {A}
  hold   HB1xp67_ASAP7_75t_L {A}
  flop   SDFHx1_ASAP7_75t_L  {D SI SE CLK}
}
set spare_tie_master TIELOx1_ASAP7_75t_L

# reach rule, Manhattan from a cell's centre to every cell of a cluster
set spare_reach 15.0

# planning, um: row pieces, cluster spread that the squares allow for, candidate grid, half
# widths of the windows searched for free sites, and the bands that number the clusters
set spare_step 1.0
set spare_spread 2.0
set spare_grid 1.0
set spare_windows {1.5 2.0 2.5 3.0 3.5 4.0}
set spare_band 10.0

set_thread_count 4
