# Flow settings

# Paths and threads
set platform $::env(FLOW_HOME)/platforms/asap7
set build build/flow
if {[info exists ::env(BUILD_DIR)]} {
  set build $::env(BUILD_DIR)
}
set reports $build/reports
file mkdir $reports
set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

# Design
set top forsythia_mfm
set sdc_file constraints/forsythia_mfm.sdc
set ::env(SIGNOFF_MODE) func

# Physical libraries
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_master fakeram_256x64
set macro_lef $platform/lef/$macro_master.lef
set site asap7sc7p5t
set site_width 0.054

# Timing libraries by corner
# The SRAM has a typical view only, so it is loaded unchanged at every corner.
set corners {slow fast}
array set corner_tag {slow SS fast FF typical TT}
foreach corner {slow fast typical} {
  set tag $corner_tag($corner)
  set libs($corner) {}
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set name $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib
      if {![file exists $name]} {
        append name .gz
      }
      lappend libs($corner) $name
    }
  }
  lappend libs($corner) $platform/lib/NLDM/$macro_master.lib
}

# Read Liberty for the given corners
proc read_libraries {{selected {}}} {
  global corners libs platform
  if {$selected eq ""} {
    set selected $corners
  }
  source $platform/liberty_suppressions.tcl
  define_corners {*}$selected
  foreach corner $selected {
    foreach lib $libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

# Set layer and wire parasitics
proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl
  # Estimate clock wires on M5, where the tree is routed, instead of the platform's 51 ohm/mm average
  set_wire_rc -clock -layer M5
  # M8 and M9 carry no resistance in the platform, which stops the drop analysis.
  set_layer_rc -layer M8 -resistance 0.01 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 0.01 -capacitance 1e-10
}

# Cells the tools may not use
# DFFHQx4 has no scan twin, and the platform bars the x1p and xp cells to ease congestion.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
set tap_cell TAPCELL_ASAP7_75t_R

# Fill cells, which every threshold needs with its own implant
set fill_cells {}
foreach vt {R L SL} {
  foreach name {FILLERxp5 FILLER} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}

# Floorplan
set utilization 0.46
set aspect 1.5
# Keep the core on 2.16 um steps: rows are 0.27 um and the SRAM pins sit on the 0.048 um M4 grid.
set core_step 2.16
set core_margin 2.16
# Outline fixed at RTL freeze as {core_width core_height}; empty derives it from the netlist
set frozen_core {239.76 159.84}
# Columns of SRAM pairs by exposure, as the fraction of the free core width west of the column
set macro_columns {0.0 0.38 0.76}
# The exposure is the last number in the line buffer's path, the bank the one after it.
set sram_path_pattern {(\d+)\D*bank\D*(\d)}
set macro_halo 1.08
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Power grid
set supply_voltage 0.70
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 10.8
set m7_width 0.544
set m7_pitch 10.8
set m8_width 1.6
set m8_pitch 5.4
set m9_width 1.6
set m9_pitch 5.4
set macro_m5_width 0.12
set macro_m5_pitch 2.16
set macro_grid_halo 1.0
set bump_pitch 50.0
set bump_size 16.0
set power_density_w_per_mm2 1.7
set sram_power_w 1.5e-3

# Placement
set place_density 0.60
# Pad every cell by one site each side in global placement, and by one site on its right in detailed
# placement, so that neighbouring M1 pins leave M2 room for their vias
set cell_padding 1
set signal_layers M2-M7
set clock_layers M4-M7

# Clock tree
# Every buffer of the tree is SLVT, which shortens the insertion delay on which the 5% derate acts: the
# tree builder's buffers, the root buffer of the root tree and of the gates with over 100 registers, and
# the buffer that balances early branches.
set clock_buffers {BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_balance_buffer BUFx4_ASAP7_75t_SL

# Routing
set layer_adjustment 0.25
