# Kit rules beyond the stock deck

# Read the whole die
# These are rules of the ASAP7 design rule manual (sections on M1 to M3, M4
# and M5, M6 and M7, and M8 and M9) that the flow's deck either misses or
# reads only in the windows of a large die that sign-off samples. The deck
# needs input, top_cell and report, and takes threads and with_m1.
source($input, $top_cell)
report("Sunlight-HSW kit rules beyond the stock deck", $report)
deep
threads(($threads || 1).to_i)

# Metal of each layer, pin shapes included
def metal(number)
  input(number, 0) + input(number, 251)
end

# Mark widths across the routing direction that are an even multiple of the minimum
# Pairs of edges along the routing direction across one shape bound the
# width, so that long wires are read as well as short ones.
def even_widths(layer, along, minimum, name, text)
  pairs = layer.width((20 * minimum + 1).nm, projection).with_angle(along, both)
  found = nil
  (1..10).each do |multiple|
    width = 2 * multiple * minimum
    matched = pairs.with_distance(width.nm, (width + 1).nm)
    found = found ? found + matched : matched
  end
  found.output(name, text)
end

# Mark gaps at tips on M1 to M3
# A tip is an edge of at most 36 nm and a side an edge longer than that.
# The stock deck keeps only gaps that touch no side, so it drops every
# tip-to-side gap and most tip-to-tip ones.
def tip_gaps(layer, level)
  edges = layer.edges
  tips = edges.with_length(0, 36.nm + 1.dbu)
  sides = edges.with_length(36.nm + 1.dbu, nil)
  narrow = edges.with_length(0, 24.nm)
  middle = edges.with_length(24.nm, 36.nm + 1.dbu)
  tips.separation(sides, 25.nm, projection).output("M#{level}.S.2", "M#{level}.S.2 : Min. tip-to-side spacing of M#{level}, tip up to 36 nm and side over 36 nm : 25nm")
  middle.space(27.nm, projection).output("M#{level}.S.3", "M#{level}.S.3 : Min. tip-to-tip spacing of M#{level}, both tips 24 to 36 nm : 27nm")
  narrow.space(31.nm, projection).output("M#{level}.S.4", "M#{level}.S.4 : Min. tip-to-tip spacing of M#{level}, both tips under 24 nm : 31nm")
  narrow.separation(middle, 31.nm, projection).output("M#{level}.S.5", "M#{level}.S.5 : Min. tip-to-tip spacing of M#{level}, one tip 24 to 36 nm and one under 24 nm : 31nm")
end

# Mark gaps at tips on M8 and M9, where a tip is an edge under 80 nm
def wide_tip_gaps(layer, level)
  edges = layer.edges
  tips = edges.with_length(0, 80.nm)
  sides = edges.with_length(80.nm, nil)
  tips.separation(sides, 43.nm, projection).output("M#{level}.S.2", "M#{level}.S.2 : Min. tip-to-side spacing of M#{level}, tip under 80 nm and side of 80 nm or more : 43nm")
  tips.space(46.nm, projection).output("M#{level}.S.3", "M#{level}.S.3 : Min. tip-to-tip spacing of M#{level}, both tips under 80 nm : 46nm")
end

# Check M2 and M3, and M1 when asked
# Most gaps on M1 lie where the router's vias land on the kit's cell pins,
# which the kit's own blocks show as well. Sign-off leaves M1 out, and
# make check-kit-rules-m1 counts them.
if $with_m1 == "1"
  tip_gaps(metal(19), 1)
end
tip_gaps(metal(20), 2)
tip_gaps(metal(30), 3)

# Check widths of M4 to M7 over the whole die
even_widths(metal(40), 0, 24, "M4.W.3", "M4.W.3 : M4 vertical width may not be an even integer multiple of its minimum width of 24nm")
even_widths(metal(50), 90, 24, "M5.W.3", "M5.W.3 : M5 horizontal width may not be an even integer multiple of its minimum width of 24nm")
even_widths(metal(60), 0, 32, "M6.W.3", "M6.W.3 : M6 vertical width may not be an even integer multiple of its minimum width of 32nm")
even_widths(metal(70), 90, 32, "M7.W.3", "M7.W.3 : M7 horizontal width may not be an even integer multiple of its minimum width of 32nm")

# Check M8 and M9
wide_tip_gaps(metal(80), 8)
wide_tip_gaps(metal(90), 9)
