# Sign-off of release 1.2: the quota rebalancing ECO on the released database, at the block's limits.
include = ["signoff/olkhon_rat_balance.limits.toml", "signoff/olkhon_rat.power.toml"]
design = "build/eco_balance/design.json"

[files]
synth = "build/eco_balance/flow/synth.v"
odb = "build/eco_balance/flow/final.odb"
gds = "build/eco_balance/flow/final.gds"

# Snapshot banks and history log SRAMs: the kit's abstract and typical
# Liberty, with the project's behavioural models on the LEF's pin names.
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]

# Thermal sensor black box
[[macro]]
name = "thermal_sensor"
lef = "views/thermal_sensor.lef"
lib = { slow = "views/thermal_sensor_ss.lib", typical = "views/thermal_sensor_tt.lib", fast = "views/thermal_sensor_ff.lib" }
model = ["views/thermal_sensor_pkg.sv", "views/thermal_sensor.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan flops, chains and their ports come in after synthesis.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace every flop after synthesis and are stitched into eight chains on the placed design"

# Register bits that the interface specification leaves unused
[[allow]]
what = "constant_output"
names = [
    "apb_prdata[10]", "apb_prdata[11]", "apb_prdata[12]", "apb_prdata[13]", "apb_prdata[14]",
    "apb_prdata[15]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]",
    "apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]",
    "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]",
    "apb_prdata[31]"
]
reason = "no register is wider than 10 bits except SENSOR's alarm at bit 16, and unused bits read 0"

[[allow]]
what = "unread_input"
names = [
    "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]",
    "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]",
    "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]",
    "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]",
    "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"
]
reason = "APB addresses are word aligned, so bits 1..0 are ignored, and the widest writable register (QUOTA0, QUOTA1) has 9 bits"

# Clock domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_presetn"]
reason = "reset pins, asserted and released through their own domain's two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.quota_request", "u_apb_regs.quota_acknowledge", "u_apb_regs.counter_request", "u_apb_regs.counter_acknowledge", "u_thermal_sensor.alarm", "u_core_reset_sync.stage2"]
reason = "four-phase handshake requests and acknowledges, the sensor alarm and the core reset state for STATUS, each a level through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.quota_data", "u_apb_regs.counter_data"]
reason = "handshake words, held from before the request rises until the acknowledge falls, and taken only on the synchronized request"

# The ECO's own targets, derived in the plan from the patch: the patched
# synthesis is 669 cells and 95 flops above the release's, a fifth more for
# repair buffers gives 1,000 cells, and placement moves no release cell.
[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1500

# The released final database, rebuilt by make from the frozen flow
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = []
reason = ""
