# Wide-metal space on Metal1 to Metal5 of a layout (rules M1.f and Mn.f of the SG13G2 design rules,
# sections 5.16 Metal1 and 5.17 Metaln): two shapes of one metal closer than 0.6 um, over a parallel
# run of more than 10 um, where at least one of them is wider than 10 um. Each gap is the polygon
# between the two facing edges, kept where it touches the part of a shape that is wider than 10 um.
# Prints one line "Mn.f COUNT" for each metal, then "at X Y on Mn" for up to ten gaps of each.
source($input, $topcell)
deep
threads($threads.to_i)
report("wide-metal space", $report)
[[1, 8], [2, 10], [3, 30], [4, 50], [5, 67]].each do |n, gds|
  metal = polygons(gds, 0)
  wide = metal.sized(-5.um).sized(5.um)
  gaps = metal.space(0.6.um, projection_limits(10.001.um, nil)).polygons.interacting(wide)
  gaps.output("M#{n}.f", "Metal#{n}: space under 0.6 um beside a line wider than 10 um over a run of more than 10 um")
  count = gaps.count
  puts "M#{n}.f #{count}"
  if count > 0
    shown = 0
    gaps.each do |gap|
      break if shown >= 10
      centre = gap.bbox.center
      puts "at #{'%.2f' % centre.x} #{'%.2f' % centre.y} on M#{n}"
      shown += 1
    end
  end
end
puts "wide-metal space done"
