# ------------------------------------------------------------------
# common.tcl
# Platform views, corners and parasitics for every stage
# ------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------

set tech_lef    $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs   [list \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_names {fakeregfile_64x64 fakeregfile_128x64}
set macro_lefs  [lmap name $macro_names { file join $lef_dir $name.lef }]

# ------------------------------------------------------------------
# Liberty by corner
# ------------------------------------------------------------------

# Corner names follow the cell Liberty files (SS 0.63 V 100 C, TT, FF 0.77 V 25 C).
proc cell_libs {corner {flavours {LVT SLVT}}} {
    set files {}
    foreach flavour $flavours {
        lappend files \
            $::lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz \
            $::lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
            $::lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz \
            $::lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
            $::lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    }
    return $files
}

# The fakeregfile views are typical only, so every corner reads the same file
# and the constraints derate the macros by 10%.
set macro_libs [lmap name $macro_names { file join $lib_dir $name.lib }]

# Slow corner for setup, fast corner for hold. The cell Liberty is read first
# so that the session's units are ps and fF.
proc read_corner_libs {{corners {SS FF}}} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [concat [cell_libs $corner] $::macro_libs] {
            read_liberty -corner $corner $file
        }
    }
}

# ------------------------------------------------------------------
# Cell choice
# ------------------------------------------------------------------

set tie_high_cell {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell  {TIELOx1_ASAP7_75t_L L}
set buffer_cell   {BUFx2_ASAP7_75t_L A Y}

# Fractional sizes are kept out for pin access. Only flops with a scan twin
# are allowed (DFFHQNx1 with SDFHx1), so DFFHQx4, the low-phase flops and the
# latches are kept out. Scan flops and clock gates are placed by the flow.
set dont_use_cells {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    SDF*
    ICG*
    DFFHQx4_*
    DFFLQ*
    DHLx*
    DLLx*
}

# ------------------------------------------------------------------
# Parasitic estimates
# ------------------------------------------------------------------

# The platform's layer RC, scaled to the extraction of the routed r06
# database: C about 12% and R about 3% higher on M2 to M7, fitted over
# 21,187 signal nets against their global-route guides. With the platform's
# values, setup at global route read 44.5 ps better than extraction (r06).
# Clock wires are estimated on M5. The extracted average of the r06 clock
# nets (52.9 ohm/um, vias included) comes from short leaf nets and made the
# tree builder add levels: insertion 314 to 426 ps by estimate, where the
# M5 estimate of r06 read 288 to 325 ps and extraction 267 to 317 ps. M8
# and M9 carry no resistance in the platform, which stops the grid analysis.
proc set_parasitic_estimates {} {
    source $::platform_dir/setRC.tcl
    set_layer_rc -layer M2 -resistance 4.76E-02 -capacitance 2.07E-01
    set_layer_rc -layer M3 -resistance 3.74E-02 -capacitance 1.72E-01
    set_layer_rc -layer M4 -resistance 2.09E-02 -capacitance 2.12E-01
    set_layer_rc -layer M5 -resistance 1.99E-02 -capacitance 1.72E-01
    set_layer_rc -layer M6 -resistance 1.22E-02 -capacitance 1.97E-01
    set_layer_rc -layer M7 -resistance 1.29E-02 -capacitance 1.65E-01
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_wire_rc -signal -resistance 3.33E-02 -capacitance 1.94E-01
    set_wire_rc -clock -layer M5
}
