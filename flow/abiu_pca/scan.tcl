source flow/lib/scan.tcl

# after the floorplan: scan flops; after the first global placement: chains by location
switch $stage {
    floorplan {
        swap_scan_flops scan_en
    }
    place {
        stitch_scan_chains $scan_chains scan_in scan_out scan_en $build/place/scan_chains.txt
    }
}
