include = ["signoff/oregano_fdb.limits.toml", "signoff/oregano_fdb.bumps.toml", "signoff/oregano_fdb.coverage.toml"]
design = "designs/oregano_fdb.json"
patience = 4

[files]
synth = "build/oregano_fdb/synth.v"
def = "build/oregano_fdb/final.def"
gds = "build/oregano_fdb/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/oregano_fdb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oregano_fdb.shift.sdc"]

# Scan ports carry no functional data. The functional constraints give them the shift budget and exclude
# their paths.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Both lookup buses carry one request format. The destination lookup ignores
# the learn enable (bit 66) and the ingress port (bits 65:60), as Interfaces,
# section Lookup interface, specifies, so these seven inputs are never read.
[[allow]]
what = "unread_input"
names = ["req_dst_data[60]", "req_dst_data[61]", "req_dst_data[62]", "req_dst_data[63]", "req_dst_data[64]", "req_dst_data[65]", "req_dst_data[66]"]
reason = "a destination lookup ignores the learn enable and the ingress port of the shared request format"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fdb_bank"
lef = "build/fdb_bank/views/fdb_bank.lef"
gds = "build/fdb_bank/final.gds"
lib = { slow = "build/fdb_bank/views/fdb_bank_slow.lib", typical = "build/fdb_bank/views/fdb_bank_typical.lib", fast = "build/fdb_bank/views/fdb_bank_fast.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_*_fifo.wr_gray", "u_ring.u_*_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, of which one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.core_request", "u_ring.core_ready_sent", "u_ring.ring_request", "u_ring.u_core_sync.sync_stage2", "u_ring.u_ring_sync.sync_stage2"]
reason = "reset and ready handshake levels, each held until the other side's echo returns"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_*_fifo.g_word*"]
reason = "FIFO words, read only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, asserted at once and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "asynchronous ring reset, asserted at once and released through its synchronizer"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_bank_a*.scan_in", "u_bank_b*.scan_in"]
modes = ["func"]
reason = "scan inputs, which carry no data in functional mode; with scan_en held low each partition's scan input reaches only the unselected side of its scan flops' muxes, which the partition's timing view does not show"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

[power]
mode = "func"
