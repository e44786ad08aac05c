# ============================================================================
# synth.tcl : Yosys synthesis of one level
# ============================================================================

yosys -import

set top       $::env(DESIGN)
set out_dir   $::env(OUT_DIR)
set period_ps $::env(CLOCK_PERIOD_PS)

# ----------------------------------------------------------------------------
# Libraries and sources
# ----------------------------------------------------------------------------

set cell_libs [concat $::env(SS_LIBS) $::env(SLVT_SS_LIBS)]
foreach lib [concat $cell_libs $::env(MACRO_LIBS)] {
  read_liberty -lib $lib
}

# A hardened block is elaborated for its ports alone.
set slang_args [list --top $top --ignore-assertions --threads $::env(THREADS)]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(FILES)
hierarchy -check -top $top

# Register arrays are mapped to flops before synth, whose memory passes drop
# constant bits and join words and so give flops the names of other RTL bits.
# Reads past the end of a short array become x, as synth would make them.
yosys proc
memory_collect
memory_map
opt_expr -undriven

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# Carries use the Kogge-Stone tree and no full-adder cells are mapped,
# because ripple carries do not fit the 941 ps clock at the slow corner.
# Multipliers stay plain arrays, since ABC maps them faster than the Booth
# form and with fewer cells.
synth -top $top -flatten -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------

# Flops keep the names of their RTL registers, so that equivalence proofs
# can pair them.
splitnets
yosys rename -wire t:*DFF*

set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
set flop_dont_use $dont_use
foreach pattern $::env(FLOP_DONT_USE) {
  lappend flop_dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(FLOP_LIB) {*}$flop_dont_use
opt

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------

set constraints_file $out_dir/abc.constr
set channel [open $constraints_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_R"
puts $channel "set_load 3.9"
close $channel

set mapping_libs {}
foreach lib $::env(SS_LIBS) {
  lappend mapping_libs -liberty $lib
}
# ABC's default script left the butterfly and window products about 250 ps
# short of the clock at the slow corner. SOP balancing and structural choices
# ahead of the cell mapper, then buffering and sizing against the period,
# recovered nearly all of it for about a sixth more cells.
set abc_script "+&get,-n;&st;&syn2;&if,-g,-K,6;&synch2;&nf,{D};&put;"
append abc_script "buffer,-c;topo;stime,-c;upsize,{D},-c;dnsize,{D},-c"

setundef -zero
abc -D $period_ps -constr $constraints_file -script $abc_script {*}$mapping_libs {*}$dont_use

# ----------------------------------------------------------------------------
# Clean-up and ties
# ----------------------------------------------------------------------------

splitnets
opt_clean -purge
set tie_vt [lindex $::env(VT_FLAVOURS) 0]
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tie_vt H -locell TIELOx1_ASAP7_75t_$tie_vt L
insbuf -buf BUFx2_ASAP7_75t_$tie_vt A Y
check -assert -mapped

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

set stat_libs {}
foreach lib [concat $cell_libs $::env(MACRO_LIBS)] {
  lappend stat_libs -liberty $lib
}
tee -o $out_dir/1_synth_cells.rpt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v.tmp
