# run from the repository root: QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_image.tcl
# the image is drawn without -gui, because save_image under -gui wrote no file here
# LAYOUT_STAGE=routed draws the routed layout instead of the placed one, and QRX_BLOCK names
# the block, qrx unless set

set root [file normalize [file join [file dirname [info script]] ..]]
set block_name [expr { [info exists ::env(QRX_BLOCK)] && $::env(QRX_BLOCK) ne "" ? $::env(QRX_BLOCK) : "qrx" }]
set results [expr { [info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) :
  "$root/build/flow/results/asap7/$block_name/base" }]
set platform [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
set stage [expr { [info exists ::env(LAYOUT_STAGE)] ? $::env(LAYOUT_STAGE) : "placed" }]
set def [dict get {placed 3_place.def routed 6_final.def} $stage]
read_def $results/$def

# cells, memories, M7 columns and supply straps, without the lower grid
# Cells vanish from the picture below about 900 pixels across, and at that size the full
# colour image is twice the size allowed in doc/, so it is written again with a few colours
set full $results/${block_name}_${stage}_full.png
save_image -width 900 \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  -display_option {Layers/M5 false} -display_option {Layers/M6 false} \
  -display_option {Misc/Instances/names false} \
  $full
file mkdir $root/doc/images
exec python3 $root/scripts/png_palette.py $full $root/doc/images/${block_name}_$stage.png 4
