set kit $::env(PLATFORM_DIR)
set scratch $::env(BUILD_DIR)/cts_crash
file mkdir $scratch

# USE CLOCK on the source's output, as in the synthesizer's LEF, crashes the tree builder; USE SIGNAL builds the tree
set source_use [expr {[info exists ::env(CLOCK_SOURCE_USE)] ? $::env(CLOCK_SOURCE_USE) : "CLOCK"}]

# clock source macro
set file [open $scratch/clock_source.lef w]
puts $file "VERSION 5.8 ;
BUSBITCHARS \"\[\]\" ;
DIVIDERCHAR \"/\" ;

MACRO clock_source
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 5.000 BY 5.000 ;
  PIN clk_out
    DIRECTION OUTPUT ;
    USE $source_use ;
    PORT
      LAYER M4 ;
        RECT 4.800 2.016 5.000 2.040 ;
    END
  END clk_out
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 5.000 5.000 ;
  END
END clock_source

END LIBRARY"
close $file

set file [open $scratch/clock_source.lib w]
puts $file {library (clock_source) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, ff);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  nom_process : 1;
  nom_voltage : 0.63;
  nom_temperature : 100;
  cell (clock_source) {
    area : 25;
    dont_use : true;
    pin (clk_out) {
      direction : output;
      max_capacitance : 20;
    }
  }
}}
close $file

# The buffer stands in for the block's clock mux. The tree builder skips the source's own net, so the tree
# starts below the first cell and the source net becomes the root of the latency balancer's graph.
set file [open $scratch/clock_gate.v w]
puts $file {module clock_gate (d, enable, q_free, q_gated);
  input d;
  input enable;
  output q_free;
  output q_gated;
  wire source_clock;
  wire root_clock;
  wire gated_clock;
  clock_source u_source (.clk_out(source_clock));
  BUFx2_ASAP7_75t_R u_mux (.A(source_clock), .Y(root_clock));
  DFFHQNx1_ASAP7_75t_R free_reg (.CLK(root_clock), .D(d), .QN(q_free));
  ICGx1_ASAP7_75t_R u_gate (.CLK(root_clock), .ENA(enable), .SE(d), .GCLK(gated_clock));
  DFFHQNx1_ASAP7_75t_R gated_reg (.CLK(gated_clock), .D(d), .QN(q_gated));
endmodule}
close $file

read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $scratch/clock_source.lef
read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $scratch/clock_source.lib
read_verilog $scratch/clock_gate.v
link_design clock_gate

# placement by hand
initialize_floorplan -die_area {0 0 40 40} -core_area {1.08 1.08 38.88 38.88} -site asap7sc7p5t
source $kit/openRoad/make_tracks.tcl
set block [ord::get_db_block]
foreach {name x y} {u_source 2000 2160 u_mux 10000 4320 free_reg 30000 30240 u_gate 20000 10800 gated_reg 34000 8640} {
  set inst [$block findInst $name]
  $inst setLocation $x $y
  $inst setPlacementStatus [expr {[[$inst getMaster] isBlock] ? "FIRM" : "PLACED"}]
}

# the source net as odb sees it
set source_pin [[$block findInst u_source] findITerm clk_out]
set source_net [$source_pin getNet]
puts "reproduce: clk_out is [$source_pin getSigType], net [$source_net getName] has [$source_net getBTermCount]\
  block terminals and first output [$source_net getFirstOutput]"

source $kit/setRC.tcl
create_clock -name clk -period 909 [get_pins u_source/clk_out]
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_R
puts "reproduce: tree built"
