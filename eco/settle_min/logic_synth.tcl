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
synth -top settle_min_logic -flatten
abc -liberty $liberty -D 12500 {*}$dont_use
opt_clean -purge
setundef -zero
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
stat -liberty $liberty
select settle_min_logic
write_json -selected $::env(ECO_LOGIC_JSON)
select -clear
write_verilog -noattr $::env(ECO_LOGIC_V)
