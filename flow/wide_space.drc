# TopMetal2 wants 5 um beside a line over 5 um wide on a parallel run of more than 50 um (TM2.bR).
# The kit's deck checks that rule as a separation between two layers that hold the same wide lines,
# and it found nothing on a ring pair 4 um apart, so the space is measured here from the edges of
# the wide lines themselves.
source($input)
flat

# WIDE LINES
topmetal2 = input(134, 0).merged
wide_edges = topmetal2.sized(-2.5.um).sized(2.5.um).edges & topmetal2.edges

# SPACE
markers = wide_edges.separation(topmetal2.edges, 5.0.um, projection_limits(50.001.um, nil))
places = markers.polygons.merged
places.each do |place|
  box = place.bbox
  puts format("TM2.bR at (%.2f, %.2f), %.2f um long, %.2f um apart", box.center.x, box.center.y,
              [box.width, box.height].max, [box.width, box.height].min)
end

puts "wide lines #{topmetal2.sized(-2.5.um).sized(2.5.um).count}, markers #{places.count}"
puts places.count == 0 ? "WIDE SPACE PASS" : "WIDE SPACE FAIL"
