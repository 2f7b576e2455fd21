# Spacing of M1, M2 and M3 over a whole layout, at every edge length.
#
# The design rule manual's spacing rules for M1 to M3 (ASAP7 PDK Design Rule
# Manual, M1 - M3 design rules, Mx.S.1 to Mx.S.5) depend on the lengths of
# the two facing edges:
#   S.1  side to side, both edges over 36 nm                     18 nm
#   S.2  tip to side, one edge of 36 nm or less, the other over   25 nm
#   S.3  tip to tip, both edges from 24 to 36 nm                  27 nm
#   S.4  tip to tip, both edges under 24 nm                       31 nm
#   S.5  tip to tip, one from 24 to 36 nm, the other under 24 nm  31 nm
# so that no two edges may face each other closer than 18 nm. The platform's
# KLayout deck drops each marker that touches an edge of another length
# class, a wire's own end included, so that a gap can be missed by all five
# of its rules.
#
# Judged: two M1, M2 or M3 edges closer than 18 nm, whatever their lengths
# (euclidean, so corners count too), on the whole layout (no windows).
# Printed, not judged: S.2 to S.5 on line ends (an edge of 36 nm or less
# between two convex corners), by the manual's edge lengths. The kit's cells
# and the power grid's stock via pads break them as so read, since the
# technology LEF that the router follows calls an edge a line end only below
# 25 nm; those counts are figures, not a verdict.
#
# klayout -b -r scripts/metal_space.drc -rd input=GDS -rd report=TXT [-rd threads=N] [-rd markers=TXT]
# Writes each rule's count and up to 50 markers to the report, every judged
# marker to the markers file as "LAYER x1 y1 x2 y2" (um, the box of its two
# edges), and raises an error (exit status 1) when the judged rule has a
# marker or the input can't be read.

input_path = $input or raise "metal_space: no input given (-rd input=GDS)"
report_path = $report or raise "metal_space: no report given (-rd report=TXT)"
File.exist?(input_path) or raise "metal_space: #{input_path} does not exist"

source(input_path)
deep
threads(($threads || "4").to_i)
verbose(false)

# layer numbers of the platform's stream map (KLayout/asap7.lyt)
layers = { "M1" => [19, 0], "M2" => [20, 0], "M3" => [30, 0] }

# edge length classes; with_length's upper bound is exclusive
short_max = 36.nm + 1.dbu
tiny_max = 24.nm

lines = []
total = 0
judged_boxes = []
layers.each do |name, (number, datatype)|
  metal = input(number, datatype)
  shapes = metal.count
  shapes > 0 or raise "metal_space: #{name} (#{number}/#{datatype}) has no shapes in #{input_path}"
  line_ends = metal.edges(convex).with_length(nil, short_max)
  long_edges = metal.edges.with_length(short_max, nil)
  mid_ends = line_ends.with_length(tiny_max, nil)
  tiny_ends = line_ends.with_length(nil, tiny_max)
  checks = [
    ["under18", true, "any two edges closer than 18 nm", metal.space(18.nm, euclidian)],
    ["S.2", false, "line end to side under 25 nm", line_ends.separation(long_edges, 25.nm, projection)],
    ["S.3", false, "line ends from 24 to 36 nm under 27 nm", mid_ends.space(27.nm, projection)],
    ["S.4", false, "line ends under 24 nm under 31 nm", tiny_ends.space(31.nm, projection)],
    ["S.5", false, "line ends of 24 to 36 and under 24 nm under 31 nm", mid_ends.separation(tiny_ends, 31.nm, projection)],
  ]
  checks.each do |rule, judged, text, markers|
    pairs = markers.flatten.data
    count = pairs.count
    total += count if judged
    pairs.each { |pair| judged_boxes << format("%s %.4f %.4f %.4f %.4f", name, pair.bbox.left * dbu, pair.bbox.bottom * dbu, pair.bbox.right * dbu, pair.bbox.top * dbu) } if judged
    lines << "#{name}.#{rule} (#{text}#{judged ? "" : "; printed, not judged"}): #{count} markers"
    shown = 0
    pairs.each do |pair|
      break if shown >= 50
      box = pair.bbox
      lines << format("  %s.%s at %.3f, %.3f um: gap %.1f nm over %.1f and %.1f nm of edge", name, rule,
                      box.center.x * dbu, box.center.y * dbu, pair.distance * dbu * 1000.0,
                      pair.first.length * dbu * 1000.0, pair.second.length * dbu * 1000.0)
      shown += 1
    end
    lines << "  (#{count - shown} more)" if count > shown
  end
  lines << "#{name}: #{shapes} shapes read"
end
lines << "metal_space: #{total} judged markers"
File.write(report_path, lines.join("\n") + "\n")
File.write($markers, judged_boxes.map { |box| box + "\n" }.join) if $markers
puts lines
total == 0 or raise "metal_space: #{total} gaps under 18 nm on M1 to M3 in #{input_path}"
