# KIT LIBRARIES
# The register files have a typical view only, which serves every corner.
proc read_kit_liberty {process {corner ""}} {
    set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
    set files {}
    foreach flavour {RVT LVT SLVT} {
        foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
            lappend files [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_${version}.lib*]
        }
    }
    lappend files $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib
    foreach file $files {
        if {$corner eq ""} {
            read_liberty $file
        } else {
            read_liberty -corner $corner $file
        }
    }
}

proc read_kit_lef {} {
    set lef_dir $::env(PLATFORM_DIR)/lef
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $lef_dir/fakeregfile_128x64.lef
    read_lef $lef_dir/fakeregfile_64x64.lef
}
