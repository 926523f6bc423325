include = "signoff/chiemsee_pau.limits.toml"
design = "design.json"

# about 100,000 cells after the tree
patience = 4

[files]
synth = "build/chiemsee_pau/synth.v"
odb = "build/chiemsee_pau/final.odb"
gds = "build/chiemsee_pau/final.gds"

# position banks
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# force macros
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/chiemsee_pau_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/chiemsee_pau_shift.sdc"]

# scan is stitched in the layout flow; the RTL ties scan_out low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# bank 2 queue storage
[[retimed]]
registers = ["force_bank[2].queue.entries"]
reason = "Yosys widens this bank's queue storage from four words of 536 bits to two of 1,072, which renames its flops across rows"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through its own three-stage synchronizer"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["cfg_port.request_level", "registers.acknowledge_level"]
reason = "four-phase request and acknowledge levels, each through a sync_cell"

[[crossing]]
scheme = "qualified"
from = ["cfg_port.request_we", "cfg_port.request_address", "cfg_port.request_wdata", "registers.read_data"]
reason = "held stable by the handshake from before the request rises until the acknowledge has fallen"
