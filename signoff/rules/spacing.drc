# Same-layer spacing on the whole die
#
# Every spacing rule of the ASAP7 design rule manual between shapes of one layer, from the wells
# to M9 and V9, run on the whole GDS. Sign-off's drc check runs the flow's deck on a draw of
# 10 um windows only, and that deck drops every M1 to M3 spacing marker that touches an edge
# shorter than 36 nm; this deck has no window and no such filter. Sign-off runs it from
# [decks] own and fails on any marker (items own/spacing/RULE).
#
# Distances: spacing is measured between the parts of two edges that face each other, corner to
# corner spacing between two shapes that face each other neither along x nor along y. An edge's length class follows the manual's tables: on M1
# to M3, LISD and LIG a "tip" is an edge of 36 nm or less, split at 24 nm; on M8 and M9 at
# 60, 80, 120, 500 and 1000 nm. Readings of the manual that the text leaves open:
# - M4 to M7, S.3: line ends on adjacent tracks with no parallel run, closer than 40 nm along
#   the track. S.4: line ends on adjacent tracks of two wires with a parallel run, staggered by
#   less than 40 nm: a step under 40 nm along the track in the outline of the two wires joined
#   across the gap between their tracks. S.5: a parallel run under 44 nm between two wires on
#   adjacent tracks.
# - ACTIVE.S.2A asks for different nets; nets are not extracted here, so two ACTIVE shapes that
#   form transistors count as one net only where LISD crosses the gap between them.
# - V4 to V7 S.1 (same net) and S.2 (other nets) have one value; they run as one rule, S.1-2.
# Rules between two layers (GATE to ACTIVE, LIG to LISD, and the like) are not same-layer
# spacing and are not in this deck.

source($input, $top_cell)
report("Same-layer spacing on the whole die", $report)
deep

nwell = input(1, 0)
fin = input(2, 0)
gate = input(7, 0)
gcut = input(10, 0)
active = input(11, 0)
lig = input(16, 0)
lisd = input(17, 0)
sdt = input(88, 0)
sramdrc = input(99, 0)
metal = { "M1" => input(19, 0), "M2" => input(20, 0), "M3" => input(30, 0) }
(4..9).each { |n| metal["M#{n}"] = input(10 * n, 0) }
via = { "V0" => input(18, 0), "V1" => input(21, 0) }
(2..9).each { |n| via["V#{n}"] = input(10 * n + 5, 0) }

# Edges by length: at most 36 nm is a tip (the manual's "<= 36 nm")
def tips(layer) layer.edges.with_length(nil, 36.5.nm) end
def sides(layer) layer.edges.with_length(36.5.nm, nil) end
def mid_tips(layer) layer.edges.with_length(24.nm, 36.5.nm) end
def short_tips(layer) layer.edges.with_length(nil, 24.nm) end

# Corner to corner: of the pairs closer than a distance, those whose two edges are apart both
# along x and along y, so that neither shape faces the other (a line end beside a wire's side
# is spacing, not a corner)
def corner_pairs(pairs)
  pairs.select do |pair|
    a, b = pair.first.bbox, pair.second.bbox
    (a.right < b.left || b.right < a.left) && (a.top < b.bottom || b.top < a.bottom)
  end
end
def corners(layer, gap) corner_pairs(layer.space(gap, euclidian)) end
def corners_between(layer, other, gap) corner_pairs(layer.separation(other, gap, euclidian)) end

# Spacing across a direction: edges at angle 0 face each other across y, at 90 across x
def across_y(layer, gap) layer.edges.with_angle(0).space(gap, projection) end
def across_x(layer, gap) layer.edges.with_angle(90).space(gap, projection) end

# Front end: wells, fins, gates, gate cuts, active, diffusion breaks
across_y(nwell, 108.nm).output("WELL.S.1", "WELL.S.1: vertical spacing between WELL under 108 nm")
across_x(nwell, 54.nm).output("WELL.S.2", "WELL.S.2: horizontal spacing between WELL under 54 nm")
fin_gaps = across_y(fin, 47.nm)
(fin_gaps.with_distance(nil, 19.5.nm) + fin_gaps.with_distance(20.5.nm, nil)).output(
  "FIN.S.1", "FIN.S.1: vertical FIN pitch other than 27 nm (7 nm fins, gap other than 20 nm)")
gate_gaps = across_x(gate, 88.nm)
(gate_gaps.with_distance(nil, 33.5.nm) + gate_gaps.with_distance(34.5.nm, nil)).output(
  "GATE.S.1", "GATE.S.1: horizontal GATE pitch other than 54 nm (20 nm gates, gap other than 34 nm)")
across_x(gate, 34.nm).output("GATE.S.2", "GATE.S.2: horizontal spacing between GATE under 34 nm")
gate_alone = gate.not(gcut).not_interacting(sramdrc)
gate_alone.not_interacting(across_x(gate, 34.5.nm).polygons).output(
  "GATE.S.3", "GATE.S.3: a GATE not cut by GCUT with no other GATE within 54 nm centre to centre along x")
across_y(active, 27.nm).output("ACTIVE.S.1", "ACTIVE.S.1: vertical spacing of ACTIVE under 27 nm")
across_x(active.interacting(gate), 92.nm).polygons.not_interacting(lisd).output(
  "ACTIVE.S.2A", "ACTIVE.S.2A: horizontal spacing under 92 nm between ACTIVE forming transistors, with no LISD across the gap")
across_x(active, 38.nm).output("ACTIVE.S.2B", "ACTIVE.S.2B: horizontal spacing of ACTIVE under 38 nm")
across_y(gcut, 35.nm).output("GCUT.S.3", "GCUT.S.3: vertical spacing between GCUT under 35 nm")
across_x(sdt, 30.nm).output("SDT.S.1", "SDT.S.1: horizontal spacing between SDT under 30 nm")

# Middle of line: LISD and LIG, whose tip rules S.3 to S.5 hold outside SRAMDRC
[["LISD", lisd], ["LIG", lig]].each do |name, layer|
  outside = layer.not_interacting(sramdrc)
  sides(layer).space(18.nm, projection).output("#{name}.S.1", "#{name}.S.1: two sides over 36 nm closer than 18 nm")
  tips(layer).separation(sides(layer), 25.nm, projection).output("#{name}.S.2", "#{name}.S.2: a tip of 36 nm or less closer than 25 nm to a side over 36 nm")
  mid_tips(outside).space(27.nm, projection).output("#{name}.S.3", "#{name}.S.3: two tips of 24 to 36 nm closer than 27 nm")
  if name == "LIG"
    short_tips(outside).space(31.nm, projection).output("LIG.S.4", "LIG.S.4: two tips under 24 nm closer than 31 nm")
    mid_tips(outside).separation(short_tips(outside), 31.nm, projection).output("LIG.S.5", "LIG.S.5: a tip of 24 to 36 nm closer than 31 nm to a tip under 24 nm")
  else
    tips(layer.interacting(sramdrc)).space(27.nm, projection).output("SRAM.LISD.S.4", "SRAM.LISD.S.4: two tips of 36 nm or less in SRAMDRC closer than 27 nm")
  end
end

# M1 to M3
%w[M1 M2 M3].each do |name|
  layer = metal[name]
  sides(layer).space(18.nm, projection).output("#{name}.S.1", "#{name}.S.1: two sides over 36 nm closer than 18 nm")
  tips(layer).separation(sides(layer), 25.nm, projection).output("#{name}.S.2", "#{name}.S.2: a tip of 36 nm or less closer than 25 nm to a side over 36 nm")
  mid_tips(layer).space(27.nm, projection).output("#{name}.S.3", "#{name}.S.3: two tips of 24 to 36 nm closer than 27 nm")
  short_tips(layer).space(31.nm, projection).output("#{name}.S.4", "#{name}.S.4: two tips under 24 nm closer than 31 nm")
  mid_tips(layer).separation(short_tips(layer), 31.nm, projection).output("#{name}.S.5", "#{name}.S.5: a tip of 24 to 36 nm closer than 31 nm to a tip under 24 nm")
  corners(layer, 20.nm).output("#{name}.S.6", "#{name}.S.6: two corners closer than 20 nm")
end

# V0 to V3: a via has an end-cap where the metal above runs 5 nm past it on both ends along
# that metal's direction (M1 and M3 vertical, M2 and M4 horizontal)
[["V0", "M1", :y], ["V1", "M2", :x], ["V2", "M3", :y], ["V3", "M4", :x]].each do |name, above, along|
  cut = via[name]
  grown = along == :x ? cut.sized(5.nm, 0) : cut.sized(0, 5.nm)
  capped = cut.interacting(grown.inside(metal[above]))
  open = cut.not_interacting(grown.inside(metal[above]))
  cut.space(18.nm, projection).output("#{name}.S.1", "#{name}.S.1: two vias on one track or aligned on parallel tracks closer than 18 nm")
  corners(cut, 27.nm).output("#{name}.S.1", "#{name}.S.1: two vias on parallel tracks, not aligned, closer than 27 nm")
  corners(capped, 23.nm).output("#{name}.S.2", "#{name}.S.2: two vias with a 5 nm #{above} end-cap closer than 23 nm corner to corner")
  corners(open, 30.nm).output("#{name}.S.3", "#{name}.S.3: two vias without a 5 nm #{above} end-cap closer than 30 nm corner to corner")
  corners_between(capped, open, 27.nm).output("#{name}.S.4", "#{name}.S.4: a via with and a via without a 5 nm #{above} end-cap closer than 27 nm corner to corner")
end

# M4 to M7: M4 and M6 run along x, M5 and M7 along y; tracks 48 nm apart on M4 and M5
# (24 nm wires), 64 nm on M6 and M7 (32 nm wires)
[["M4", :x, 24], ["M5", :y, 24], ["M6", :x, 32], ["M7", :y, 32]].each do |name, along, width|
  layer = metal[name]
  gap = width.nm
  sides_of = ->(l) { along == :x ? l.edges.with_angle(0) : l.edges.with_angle(90) }
  ends_of = ->(l) { along == :x ? l.edges.with_angle(90) : l.edges.with_angle(0) }
  across = ->(l, d) { along == :x ? l.sized(0, d) : l.sized(d, 0) }
  sides_of.(layer).space(gap, projection).output("#{name}.S.1", "#{name}.S.1: spacing across the tracks under #{width} nm")
  same_track = ends_of.(layer).space(40.nm, projection)
  same_track.output("#{name}.S.2", "#{name}.S.2: spacing along the tracks under 40 nm")
  # Shapes grown across by one track reach the wires of the adjacent tracks
  reach = across.(layer, (2 * width).nm)
  ends_of.(reach).space(40.nm, projection).polygons.not_interacting(same_track.polygons).output(
    "#{name}.S.3", "#{name}.S.3: line ends on adjacent tracks with no parallel run closer than 40 nm along the tracks")
  # Wires of adjacent tracks joined across the gap between them: a stagger of their ends is a
  # short side of the joined outline that ends at an inner corner (KLayout's corner angle 90)
  joined = across.(layer, (width / 2.0 + 0.5).nm)
  steps = sides_of.(joined).with_length(nil, 40.nm).interacting(joined.corners(as_dots, 90.0))
  steps.output(
    "#{name}.S.4", "#{name}.S.4: line ends of two wires with a parallel run on adjacent tracks staggered by less than 40 nm")
  sides_of.(layer).space((width + 1).nm, projection).edges.with_length(nil, 44.nm).output(
    "#{name}.S.5", "#{name}.S.5: parallel run under 44 nm between wires on adjacent tracks")
end

# V4 to V9
[["V4", 33], ["V5", 33], ["V6", 45], ["V7", 45]].each do |name, gap|
  via[name].space(gap.nm, projection).output("#{name}.S.1-2", "#{name}.S.1-2: two vias closer than #{gap} nm")
  corners(via[name], gap.nm).output("#{name}.S.3", "#{name}.S.3: two vias closer than #{gap} nm corner to corner")
end
%w[V8 V9].each do |name|
  via[name].space(57.nm, projection).output("#{name}.S.1", "#{name}.S.1: two vias closer than 57 nm")
  corners(via[name], 57.nm).output("#{name}.S.2", "#{name}.S.2: two vias closer than 57 nm corner to corner")
end

# M8 and M9: spacing by the lengths of the two edges
%w[M8 M9].each do |name|
  layer = metal[name]
  edges = layer.edges
  long = edges.with_length(80.nm, nil)
  short = edges.with_length(nil, 80.nm)
  long.space(40.nm, projection).output("#{name}.S.1", "#{name}.S.1: two edges of 80 nm or more closer than 40 nm")
  short.separation(long, 43.nm, projection).output("#{name}.S.2", "#{name}.S.2: an edge under 80 nm closer than 43 nm to one of 80 nm or more")
  short.space(46.nm, projection).output("#{name}.S.3", "#{name}.S.3: two edges under 80 nm closer than 46 nm")
  [[4, 60, 80, 60], [5, 80, 120, 80], [6, 120, 500, 120], [7, 500, 1000, 500], [8, 1000, nil, 1000]].each do |rule, low, high, gap|
    edges.with_length(low.nm, high && high.nm).separation(edges, gap.nm, projection).output(
      "#{name}.S.#{rule}", "#{name}.S.#{rule}: an edge of #{low} nm#{high ? " to #{high} nm" : " or more"} closer than #{gap} nm to another")
  end
end
puts "spacing finished"
