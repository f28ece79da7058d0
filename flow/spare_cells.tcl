# cells of one spare group: kind, master, count, and the row of the group's
# four that each goes on
set spare_cells {
  dff_r    DFFASRHQNx1_ASAP7_75t_R 1 0
  xor      XOR2x1_ASAP7_75t_L      1 0
  xnor     XNOR2x1_ASAP7_75t_L     1 0
  tie_lo   TIELOx1_ASAP7_75t_L     1 0
  dff      SDFHx1_ASAP7_75t_R      1 1
  aoi22    AOI22x1_ASAP7_75t_L     1 1
  oai22    OAI22x1_ASAP7_75t_L     1 1
  ao22     AO22x1_ASAP7_75t_L      1 1
  dff      SDFHx1_ASAP7_75t_R      1 2
  nand2    NAND2x1_ASAP7_75t_L     2 2
  inv      INVx2_ASAP7_75t_L       2 2
  tie_hi   TIEHIx1_ASAP7_75t_L     1 2
  ao22     AO22x1_ASAP7_75t_L      1 3
  nor2     NOR2x1_ASAP7_75t_L      2 3
  aoi21    AOI21x1_ASAP7_75t_L     1 3
  oai21    OAI21x1_ASAP7_75t_L     1 3
  buf4     BUFx4_ASAP7_75t_L       1 3
}
set spare_rows 4

