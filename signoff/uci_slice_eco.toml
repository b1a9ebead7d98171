include = ["signoff/uci_slice.limits.toml", "signoff/uci_slice_eco_frozen.toml"]
design = "build/uci_slice_urgent/design/uci_slice.json"
patience = 3

# the negative case of the frozen list points the layout at a damaged copy
[vars]
revised_def = "build/uci_slice_urgent/final.def"

[files]
synth = "build/uci_slice_urgent/synth/synth.v"
def = "$revised_def"
gds = "build/uci_slice_urgent/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/uci_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uci_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan chain is stitched after global placement, so the RTL ties scan_out low and leaves scan_in unread; the three registers of the urgent-read change join the chain beside the flop of the base nearest to each"

# the revision starts from the routed base slice; its frozen table is the included file, which make
# urgent-read-frozen-list writes from the cells that the change was predicted to disturb

# port budgets from the top's floorplan: one top register stage and its wire outside every pin
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# scan shift, half the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# tag bits
[[allow]]
what = "constant_output"
names = ["dat_tag[0]", "dat_tag[1]", "dat_tag[2]", "uci_tag[0]", "uci_tag[1]", "uci_tag[2]"]
reason = "bits 2:0 of the user field of both tags are 0 at the slice's pins, and the top fills them with the slice number (Leszno-UCI interface, Slice ports)"

# configuration write data
[[allow]]
what = "unread_input"
names = ["cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register of the slice has a bit above 28, so the top three bits of the write data are never stored (Leszno-UCI interface, Per-user registers)"

# size of the change
[[goal]]
figure = "urgent_read_cells_added_and_moved"
value = "cells_added + cells_moved"
max = 250

[[goal]]
figure = "urgent_read_cells_changed"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 250
