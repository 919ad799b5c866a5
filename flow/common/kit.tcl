# ============================================================================
# kit.tcl: ASAP7 views used by every stage
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set nldm     $platform/lib/NLDM

set kit_vts {L R SL}
set kit_vt_names {L LVT R RVT SL SLVT}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

set kit_tech_lef $platform/lef/asap7_tech_1x_201209.lef
set kit_cell_lefs {}
foreach vt $kit_vts {
    lappend kit_cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set kit_memory_lef $platform/lef/fakeram_256x64.lef
set kit_rc_rules   $platform/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Timing views by corner
# ----------------------------------------------------------------------------

proc kit_libs {corner} {
    global nldm kit_vts kit_vt_names
    set libs {}
    foreach vt $kit_vts {
        set name [dict get $kit_vt_names $vt]
        foreach group {AO INVBUF OA SIMPLE} {
            lappend libs {*}[glob $nldm/asap7sc7p5t_${group}_${name}_${corner}_nldm_*.lib.gz]
        }
        lappend libs {*}[glob $nldm/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib]
    }
    return $libs
}

# The memory has one typical view; it is read last because the first library
# sets the time unit.
set kit_memory_lib $nldm/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Cells under 1x drive have poor pin access; Q-output and falling-edge flops
# have no scan twin, and scan flops and gates are placed by the flow only.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*}

set kit_tap_cell   TAPCELL_ASAP7_75t_R
set kit_tie_high   {TIEHIx1_ASAP7_75t_R H}
set kit_tie_low    {TIELOx1_ASAP7_75t_R L}
set kit_site       asap7sc7p5t

# The equivalence check asks for the slow libraries from a shell.
if {[info exists argv] && [lindex $argv 0] eq "-print-libs"} {
    puts [concat [kit_libs SS] $kit_memory_lib]
}
