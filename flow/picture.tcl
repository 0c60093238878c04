# ----------------------------------------------------------------------------
# picture.tcl : picture of the routed layout
# ----------------------------------------------------------------------------

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $layout_dir/final.def

# ============================================================================
# Picture
# ============================================================================

# The M8 and M9 straps would hide everything below them.
set picture $layout_dir/reports/layout.png
file delete -force $picture
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $picture

# A picture that cannot be written gives only a warning
if {![file exists $picture]} {
  error "$picture was not written"
}
