# Spares of the top that ECO 2 leaves out: the router finds no access
# point to their output pin between the held wires of their neighbours
# (DRT-0073), one line each.
spare_02_buf_1_1
spare_05_inv_1_2
