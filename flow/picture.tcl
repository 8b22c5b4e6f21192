# Layout picture

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $build_dir/final.def

# Draw cells and SRAMs without the wires, at 2 um a pixel, since smaller scales leave the
# cells out, then scale the picture down to 800 pixels wide. The picture is committed, so it
# carries no time or date chunk that would change it on every build.
set full $build_dir/reports/final_layout.png
save_image -resolution 2 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $full
exec convert $full -resize 800x -strip -define png:exclude-chunks=date,time $::env(PICTURE)
