# Cells with no whole spare cluster within 15 um. Each line: spare configuration, box (x0 y0 x1 y1,
# um), farthest whole cluster allowed there (um), and why no cluster comes nearer. The spare check
# lists the cells that each box holds and fails on a box that holds none.
velvetleaf_ime_spares 79 42.5 112 44.5 20.0 the channel between the tag-state register files and the key-table SRAM is full, with no free site within 15 um
velvetleaf_ime_1200_spares 79 42.5 112 44.5 19.0 the channel between the tag-state register files and the key-table SRAM is full, with no free site within 15 um
velvetleaf_ime_1200_spares 97.5 68 101.9 73 17.0 the key-table SRAM's pin edge is lined with its buffers, with no free site within 15 um
