# Layout picture of the signed-off database

source flow/settings.tcl
read_db $flow_dir/eco.odb

# Draw at 2 um a pixel with supply nets and fill hidden
save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $flow_dir/final_full.png
