# ============================================================================
# logic_synth.tcl
# Mapping of the ECO logic to sky130hd cells
# ============================================================================

yosys -import

set liberty $::env(ECO_LIBERTY)
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
    lappend dont_use -dont_use $cell
}

read_liberty -lib $liberty
read_verilog -sv $::env(ECO_LOGIC_SV)
set top $::env(ECO_LOGIC_TOP)
synth -top $top -flatten
# The flow's own ABC script, which maps for delay and then buffers and
# sizes. The compare sits on the queue head's path into blk_data, which has
# about 3 ns of slack at ss, so it is mapped for 2 ns rather than the period:
# for the period ABC gave a ripple compare of 5.6 ns.
set constraints [file rootname $::env(ECO_LOGIC_JSON)].constr
set stream [open $constraints w]
puts $stream "set_driving_cell sky130_fd_sc_hd__buf_4"
puts $stream "set_load 0.005"
close $stream
abc -script $::env(SCRIPTS_DIR)/abc_area.script -liberty $liberty -D 2000 -constr $constraints {*}$dont_use
opt_clean -purge
setundef -zero
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
stat -liberty $liberty
select $top
write_json -selected $::env(ECO_LOGIC_JSON)
select -clear
write_verilog -noattr $::env(ECO_LOGIC_V)
