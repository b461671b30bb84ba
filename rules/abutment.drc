# Abutment of stacked copies

# Read script variables
# Expand paths against the working folder, since KLayout takes a relative report path from the layout's folder.
input_path = $input.to_s
report_path = $report.to_s
input_path.empty? and raise("abutment: no input GDS, give -rd input=FILE")
report_path.empty? and raise("abutment: no report path, give -rd report=FILE")
File.file?(File.expand_path(input_path)) or raise("abutment: no GDS at #{input_path}")
top_name = ($top_cell || $topcell).to_s
slot_height = ($height || "206.55").to_s
height_um = Float(slot_height) rescue raise("abutment: height '#{slot_height}' is no number")
height_um > 0 or raise("abutment: height #{height_um} is not positive")

# Open layout and report
if top_name.empty?
  source(File.expand_path(input_path))
else
  source(File.expand_path(input_path), top_name)
end
report("abutment of stacked copies, slot height #{"%g" % height_um} um", File.expand_path(report_path))
flat
threads([[($threads || 4).to_i, 1].max, 4].min)

# List layers and spacings
# Use each layer's largest spacing in the flow's ASAP7 KLayout deck, and count pin shapes as metal.
layers = [
  ["M1", 19, [0, 251], 0.031],  # M1.S.4-5
  ["V1", 21, [0], 0.030],       # V1.S.3
  ["M2", 20, [0, 251], 0.031],  # M2.S.4-5
  ["V2", 25, [0], 0.030],       # V2.S.3
  ["M3", 30, [0, 251], 0.031],  # M3.S.4-5
  ["V3", 35, [0], 0.030],       # V3.S.3
  ["M4", 40, [0, 251], 0.040],  # M4.S.2
  ["V4", 45, [0], 0.033],       # V4.S.1-2-3
  ["M5", 50, [0, 251], 0.040],  # M5.S.2
  ["V5", 55, [0], 0.033],       # V5.S.1-2-3
  ["M6", 60, [0, 251], 0.040],  # M6.S.2
  ["V6", 65, [0], 0.045],       # V6.S.1-2-3
  ["M7", 70, [0, 251], 0.040],  # M7.S.2
  ["V7", 75, [0], 0.045],       # V7.S.1-2-3
  ["M8", 80, [0, 251], 1.000],  # M8.S.8, long edges
  ["V8", 85, [0], 0.057],       # V8.S.1-2
  ["M9", 90, [0, 251], 1.000],  # M9.S.8, long edges
]

# Measure in database units
database_unit = source.layout.dbu
extent = source.cell_obj.bbox
height = (height_um / database_unit).round
band = (3.0 / database_unit).round
left = extent.left - band
right = extent.right + band
top = [extent.top, height].max + band
bottom = [extent.bottom, 0].min - band
microns = lambda { |value| value * database_unit }
puts "abutment: cell #{source.cell_name}, extent #{source.cell_obj.dbbox}, slot height #{"%.3f" % microns[height]} um"

# Make band boxes
box_layer = lambda do |lower, upper|
  layer = polygon_layer
  layer.insert(box(microns[left], microns[lower], microns[right], microns[upper]))
  layer
end
above = box_layer[height, top]
below = box_layer[bottom, 0]

# Clip north and south bands
north_source = source.clip(RBA::DBox.new(microns[left], microns[height - band], microns[right], microns[top]))
south_source = source.clip(RBA::DBox.new(microns[left], microns[bottom], microns[right], microns[band]))

# Check each layer
total = 0
layers.each do |name, number, datatypes, spacing_um|
  spacing = (spacing_um / database_unit).round
  half = (spacing / 2.0).ceil
  north = datatypes.map { |datatype| north_source.input(number, datatype) }.inject(:+).merged
  south = datatypes.map { |datatype| south_source.input(number, datatype) }.inject(:+).merged

  # Find shapes beyond the outline
  beyond = (north & above) + (south & below)
  beyond.output("outline_#{name}", "#{name} shape beyond the north or south edge")

  # Compare with the copy above
  # Report touching or overlapping shapes as well, since the separation check may leave them out.
  shifted = south.moved(0, microns[height])
  close = north.separation(shifted, microns[spacing], euclidian)
  shorts = north.interacting(shifted)
  description = "#{name} shape closer than #{"%g" % microns[spacing]} um to a shape of the copy above"
  close.output("space_#{name}", description)
  shorts.output("space_#{name}", description)

  # Find shapes near the edges
  near = (north & box_layer[height - half, top]) + (south & box_layer[bottom, half])
  near.output("edge_#{name}", "#{name} shape within #{"%g" % microns[half]} um of the north or south edge")

  # Print layer counts
  counts = [beyond.count, close.count + shorts.count, near.count]
  total += counts.sum
  puts "abutment: #{name} outline #{counts[0]} space #{counts[1]} edge #{counts[2]}"
end
puts "abutment: #{total} markers in #{layers.size * 3} rules"
