# Cell count per unit

yosys -import
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)

# Read the kit cells as black boxes with their areas
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib* $platform/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*] {
  read_liberty -lib $lib
}
read_liberty -lib $platform/lib/NLDM/fakeram_256x128.lib

# Count every kept module and the whole design
read_verilog $build/1_synth.v
hierarchy -top mpf
tee -o $build/1_synth_units.txt stat -top mpf
