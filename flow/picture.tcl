# ------------------------------------------------------------------------------
# picture.tcl : picture of a layout for the documents
# ------------------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_256x34 fakeram7_128x64} {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Power straps hide the cells, so they are taken out of this session's copy
# of the layout and only the signal routing is drawn.
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        odb::dbSWire_destroy $swire
    }
}
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
