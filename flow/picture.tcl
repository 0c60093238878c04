# ----------------------------------------------------------------------------
# picture.tcl : pictures of the routed layout
# ----------------------------------------------------------------------------

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $layout_dir/final.def

# ============================================================================
# Pictures
# ============================================================================

# The M8 and M9 straps would hide everything below them.
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $layout_dir/reports/layout.png

# The small copy keeps macros, pins and clock wires; with every signal wire
# it would not fit in 200 kB.
set small $layout_dir/reports/layout_small.png
save_image -width 640 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $small
if {[file size $small] > 200000} {
  error "$small has [file size $small] bytes, over 200 kB"
}
