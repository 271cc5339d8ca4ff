# Wire rules over the whole die

source($input, $top_cell)
report("Witherite-ARE wire rules", $report)
deep
threads(4)
verbose(false)

# Layers
m2 = input(20, 0)
m3 = input(30, 0)
m4 = input(40, 0)
m5 = input(50, 0)
m6 = input(60, 0)
m7 = input(70, 0)
m8 = input(80, 0)
m9 = input(90, 0)

# Bends on the unidirectional layers
# A concave corner of the merged layer is where a wire bends, joins another wire sideways or lands on a strap.
{ "M4" => m4, "M5" => m5, "M6" => m6, "M7" => m7 }.each do |name, layer|
  layer.corners(90).sized(1.nm).output("#{name}.AUX.3", "#{name}.AUX.3 : #{name} may not bend")
end

# Spacing by edge length, M2 and M3
# Each facing pair of edges is judged by the lengths of both edges, so that a line end against a side gets the
# tip-to-side space rather than the side-to-side one.
{ "M2" => m2, "M3" => m3 }.each do |name, layer|
  edges = layer.edges
  long_edges = edges.with_length(36.nm + 1.dbu, nil)
  mid_edges = edges.with_length(24.nm, 36.nm + 1.dbu)
  short_edges = edges.with_length(0, 24.nm)
  tips = mid_edges + short_edges
  long_edges.space(18.nm, projection).output("#{name}.S.1", "#{name}.S.1 : side-to-side space, both edges over 36 nm : 18nm")
  tips.separation(long_edges, 25.nm, projection).output("#{name}.S.2", "#{name}.S.2 : tip-to-side space, one edge at most 36 nm and the other over 36 nm : 25nm")
  mid_edges.space(27.nm, projection).output("#{name}.S.3", "#{name}.S.3 : tip-to-tip space, both edges from 24 nm to 36 nm : 27nm")
  short_edges.space(31.nm, projection).output("#{name}.S.4", "#{name}.S.4 : tip-to-tip space, both edges under 24 nm : 31nm")
  mid_edges.separation(short_edges, 31.nm, projection).output("#{name}.S.5", "#{name}.S.5 : tip-to-tip space, one edge from 24 nm to 36 nm and the other under 24 nm : 31nm")
end

# Tip-to-side spacing on the supply layers
{ "M8" => m8, "M9" => m9 }.each do |name, layer|
  edges = layer.edges
  edges.with_length(0, 80.nm).separation(edges.with_length(80.nm, nil), 43.nm, projection).output("#{name}.S.2", "#{name}.S.2 : tip-to-side space, one edge under 80 nm and the other at least 80 nm : 43nm")
end
