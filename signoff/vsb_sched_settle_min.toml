# ============================================================================
# vsb_sched_settle_min.toml
# Sign-off configuration of revision 1, the settle floor ECO
# ============================================================================

include = "signoff/vsb_sched.limits.toml"
name    = "vsb_sched-settle_min"
design  = "eco/settle_min/design.json"

# The synthesized netlist is a fresh synthesis of the patched RTL with
# release 1.1's settings, so that equivalence proves the edited layout
# against it.
[files]
synth = "build/orfs/results/sky130hd/vsb_sched/settle_min/1_2_yosys.v"
odb   = "build/orfs/results/sky130hd/vsb_sched/settle_min/6_final.odb"
gds   = "build/orfs/results/sky130hd/vsb_sched/settle_min/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen start
# ----------------------------------------------------------------------------

# Release 1.1's final database is the start. Ports, pins, outline, every start
# cell's place and the clock tree are kept. The exceptions are the cells that
# the change adds to the clock tree: the 21 SETTLE_MIN flops and the two stages
# of their reset synchronizer, which are new sinks, and the three copies of
# the flops' clock gate, which are new tree cells on an existing tap.
[frozen]
start  = "build/orfs/results/sky130hd/vsb_sched/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_csr/settle_min*", "u_csr/u_settle_gate*", "u_floor_reset.stage*"]
reason = "u_csr/settle_min* are the 21 new SETTLE_MIN flops and u_floor_reset.stage* the two stages of their new reset synchronizer, new sinks of the clk_core tree; u_csr/u_settle_gate* are the three new copies of the flops' clock gate, hung on an existing clk_core tree tap"

# Targets of the change, derived before its first complete run (flow notes, section 8.2)
[[goal]]
figure = "cells_added"
max = 572

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 70

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2500

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/vsb_sched_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vsb_sched_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the macros' Liberty limits address and mask transitions to 0.04 ns, which no kit cell meets; the SDC's design-wide limit holds them instead"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in before placement and stitched into chains after it"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.req_level", "u_csr.ack_level"]
reason = "four-phase handshake levels between clk_reg and clk_core"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.field_write", "u_reg_port.field_addr", "u_reg_port.field_wdata"]
reason = "register fields are loaded in clk_reg only while both handshake levels are low and held until the request drops; clk_core takes them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.read_data"]
to     = ["u_reg_port.reg_rdata"]
reason = "read data is held in clk_core from the acknowledge until the request drops; clk_reg takes it only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["func"]
reason = "asynchronous resets from the chip, released through reset synchronizers"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["shift"]
reason = "test_mode hands every register reset to its port, held inactive while the chains shift"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["blk_data[47]"]
reason = "bit 47 of the blanker word is reserved and driven low (interface, blanker word)"
