# Metal spacing on the whole die
#
# Sign-off's drc check runs the flow's ASAP7 deck on a draw of 10 um windows, and that deck
# drops every M1 to M3 spacing marker that touches an edge shorter than 36 nm (a line end, a
# jog, a short stub), so a gap at a line end is reported by none of its rules. This deck reads
# the whole GDS and marks every pair of shapes of one layer that stand closer than the kit's
# minimum spacing: on M1 to M3, 18 nm in any direction and at any edge length (the kit's
# M*.S.1 minimum, below its corner-to-corner 20 nm); on M4 to M7, the kit's minimum spacing
# across the tracks (24 nm on M4 and M5, 32 nm on M6 and M7). Sign-off runs it from [decks] own
# and fails on any marker.

source($input, $top_cell)
report("Metal spacing on the whole die", $report)
deep

{ "M1" => 19, "M2" => 20, "M3" => 30 }.each do |name, number|
  input(number, 0).space(18.nm, euclidian).output(
    "#{name}.S.1", "#{name}: two shapes closer than 18 nm, at any edge length")
end

# Horizontal layers space across y (edges at angle 0), vertical ones across x
{ "M4" => [40, 24, 0], "M5" => [50, 24, 90], "M6" => [60, 32, 0], "M7" => [70, 32, 90] }.each do |name, (number, gap, angle)|
  input(number, 0).space(gap.nm, projection).edges.with_angle(angle).output(
    "#{name}.S.1", "#{name}: two wires on adjacent tracks closer than #{gap} nm")
end
puts "metal spacing finished"
