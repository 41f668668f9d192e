# TM2.bR of the kit's TopMetal2 rules, in the project's reading: the space
# between two TopMetal2 lines is at least 5.0 um where at least one of them
# is wider than 5.0 um and they run side by side for more than 50.0 um.
#
# The parts of TopMetal2 wider than 5 um are found by shrinking by 2.5 um
# and growing back. Every space under 5 um with a parallel run of more
# than 50 um is then kept if it touches such a part. The layer is read flat,
# so each marker is in the top cell's coordinates, in um.
#
# The sign-off configuration runs it as one of its own decks, with $input,
# $top_cell and $report set; its markers then go to the report as TM2.bR.
# scripts/recommended_rules.py runs it without a report:
#   klayout -b -r tm2_wide_space.drc -rd input=GDS -rd top_cell=TOP
# Either way it prints "TM2.bR SHAPES n" and "TM2.bR COUNT n" once, and
# "TM2.bR MARKER x1 y1 x2 y2" for each marker's box.
source($input, $top_cell)
report("TopMetal2 space beside wide lines (TM2.bR)", $report) if $report
flat
space_least = 5.0
wide_least = 5.0
run_least = 50.0
top_metal2 = input(134, 0)
puts "TM2.bR SHAPES #{top_metal2.count}"
wide = top_metal2.sized(-(wide_least / 2).um).sized((wide_least / 2).um)
close = top_metal2.space(space_least.um, projection, projection_limits((run_least + 0.001).um, nil))
markers = close.interacting(wide)
puts "TM2.bR COUNT #{markers.count}"
markers.each do |pair|
  box = pair.bbox
  puts format("TM2.bR MARKER %.3f %.3f %.3f %.3f", box.left, box.bottom, box.right, box.top)
end
if $report
  markers.output("TM2.bR", "Min. space of TopMetal2 lines, at least one wider than #{wide_least} um, " \
                 "over a parallel run of more than #{run_least} um: #{space_least} um")
end
