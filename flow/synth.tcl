# ============================================================================
# synth.tcl : Yosys synthesis to the slow-corner cells
# ============================================================================

yosys -import
source [file join [file dirname [info script]] setup.tcl]

set rtl_files [expr {[info exists ::env(FLOW_RTL)] ? $::env(FLOW_RTL) \
  : [concat $root/rtl/mpe_pkg.sv [lsort [lsearch -all -inline -not [glob $root/rtl/*.sv] */mpe_pkg.sv]]]}]
lassign $corner_libs(slow) cell_lib pad_lib sram_lib
file mkdir $build

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
read_liberty -lib $cell_lib
read_liberty -lib $pad_lib
read_liberty -lib $sram_lib
# Hierarchy is kept, so that cells carry their unit's name and lanes keep their own registers.
# Assertions serve simulation only.
read_slang --keep-hierarchy --ignore-assertions --top $design {*}$rtl_files
hierarchy -check -top $design

# Pads and SRAMs are black boxes, and supply pads drive nothing
setattr -set keep 1 t:sg13g2_IOPad* t:$sram_cell

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
synth -top $design -run :fine
opt -full
synth -top $design -run fine:check
opt_clean -purge

# Register names survive mapping, for equivalence and for reports
yosys rename -wire -suffix _reg t:$*dff* t:$*DFF*

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
set dont_use_args {}
foreach cell $dont_use_cells { lappend dont_use_args -dont_use $cell }

dfflibmap -liberty $cell_lib {*}$dont_use_args
opt_clean

# A delay-oriented ABC script without buffering; repair_design sizes the fanout trees in placement
abc -liberty $cell_lib {*}$dont_use_args -D 8620 \
  -script "+strash;ifraig;dch -f;map -B 0.9;topo;stime -c;upsize -c;dnsize -c;stime -p"
opt_clean -purge

setundef -zero
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge
check

# ----------------------------------------------------------------------------
# Netlist and cell count
# ----------------------------------------------------------------------------
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v.tmp
file rename -force $build/synth.v.tmp $build/synth.v

flatten
tee -q -o $build/synth_stat.txt stat -liberty $cell_lib
