# Die and core of the top from the partitions' LEF sizes (bank first, then lookup)
#
# Width: the hit strip, the lookup, two banks and three vertical channels, in whole sites.
# Height: the whole number of rows nearest to width / 1.25, and never less than the bank
# column or the lookup column. What the height leaves above the bank column becomes the north
# strip of rows. floorplan.tcl checks the result and holds the derivation.

FNR == 1 { file++ }
/^ *SIZE / { width[file] = $2; height[file] = $4 }

function up(value, step) { return int(value / step + 0.999999) * step }
function nearest(value, step) { return int(value / step + 0.5) * step }

END {
  margin = 0.54
  row = 0.27
  die_width = up(3.78 + width[2] + 2 * width[1] + 3 * 11.934, 0.054)
  bank_column = 11.88 + 2 * height[1] + 11.88 + margin
  lookup_column = margin + 1.08 + 0.54 + height[2] + margin
  column = bank_column > lookup_column ? bank_column : lookup_column
  die_height = nearest(die_width / 1.25, row)
  if (die_height < column) {
    die_height = up(column, row)
    if (die_width < 1.25 * die_height) die_width = up(1.25 * die_height, 0.054)
  }
  printf "%.3f %.3f %.3f %.3f\n", die_width, die_height, die_width - margin, die_height - margin
}
