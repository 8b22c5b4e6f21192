# Layout picture

source flow/settings.tcl
source flow/backend.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $build_dir/final.def

# Draw the whole die about 800 pixels wide, without the power grid, which would hide the rest
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
