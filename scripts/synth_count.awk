# ----------------------------------------------------------------------
# synth_count.awk
# Cell counts of a synthesized level from its cell report
# ----------------------------------------------------------------------

$2 ~ /^[0-9.]+$/ && $3 == "cells" && !total {
  total = $1
  area = $2
}

$3 ~ /^sg13g2_buf_/      { buffers += $1 }
$3 ~ /^sg13g2_s?dfr/     { flops += $1 }
$3 ~ /^RM_IHPSG13_/      { macros += $1 }

END {
  printf "%-16s %8d %8d %8d %8d %8d %12.0f\n", level, total, buffers, total - buffers - macros, flops, macros, area
}
