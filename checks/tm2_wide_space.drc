# TopMetal2 space beside a wide line, as the kit's rule TM2.bR states it:
# 5.0 um at least between TopMetal2 lines where one of them is wider than
# 5.0 um and they run side by side for more than 50.0 um, outside inductor
# regions. The kit's deck takes the space from each line to the wide parts
# as a second layer, which reports nothing between two lines that are both
# wide (tests/cases/recommended), so this script takes the space within
# TopMetal2 and keeps the pairs that touch a wide part.
# klayout -b -r tm2_wide_space.drc -rd input=GDS -rd topcell=TOP -rd report=LYRDB
source($input, $topcell)
report("TopMetal2 space beside a wide line", $report)
deep
space_um = 5.0
wide_um = 5.0
run_um = 50.0
topmetal2 = input(134, 0).not(input(27, 0))
wide = topmetal2.sized(-(wide_um / 2).um).sized((wide_um / 2).um)
pairs = topmetal2.space(space_um.um, projection_limits((run_um + 0.001).um, nil))
pairs.interacting(wide).output("TM2.bR", "TopMetal2 space beside a line wider than #{wide_um} um over a run of more than #{run_um} um: #{space_um} um")
