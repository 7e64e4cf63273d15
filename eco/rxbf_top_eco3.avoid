# Spares of the top that ECO 3 leaves out: the router finds no access
# point to their output pin between the held wires of their neighbours
# (DRT-0073), one line each.
spare_01_inv_1_2
spare_02_buf_1_1
spare_05_inv_1_2
spare_07_xor2_1_1
