# Die and core of the top from the partitions' LEF sizes (bank first, then lookup)
#
# Height: south channel, two banks and Hm, or the lookup over its four fill rows and halo,
# with the core margin. Width: 1.25 times the height, or more if the lookup, two banks, three
# channels and a 3.78 um hit strip need it. The derivation is in floorplan.tcl.

FNR == 1 { file++ }
/^ *SIZE / { width[file] = $2; height[file] = $4 }

function up(value, step) { return int(value / step + 0.999999) * step }

END {
  margin = 0.54
  bank_column = 11.88 + 2 * height[1] + 11.88 + margin
  lookup_column = margin + 1.08 + 0.54 + height[2] + margin
  die_height = up(bank_column > lookup_column ? bank_column : lookup_column, 0.27)
  die_width = up(1.25 * die_height, 0.054)
  needed = width[2] + 2 * width[1] + 3 * 11.934 + 3.78
  if (die_width < needed) die_width = up(needed, 0.054)
  printf "%.3f %.3f %.3f %.3f\n", die_width, die_height, die_width - margin, die_height - margin
}
