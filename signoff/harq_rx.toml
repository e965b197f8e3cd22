# Adapazari-HARQ receiver: sign-off configuration

include = "signoff/harq_rx.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "ctrl_clk"]]

[files]
synth = "build/harq_rx/1_synth.v"
odb = "build/harq_rx/6_final.odb"
gds = "build/harq_rx/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Reset pins, each into a two-flop synchronizer of its own domain
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ctrl_rst_n", "rx_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in its own clock domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ctrl_rst_n", "rx_rst_n"]
modes = ["shift"]
reason = "the tester holds every reset pin inactive while the chains shift"

# Ingress FIFO pointers and state, synchronized both ways
# The write_stop flop takes the name of its synchronizer's input port in synthesis
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray*", "u_fifo.u_write_stop_sync.d*", "u_fifo.echo*"]
reason = "Gray write pointer and write-side state into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_gray*", "u_fifo.read_state*"]
reason = "Gray read pointer and read-side state into rx_fclk"

# FIFO words, read only behind the synchronized write pointer
[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry*.stored*"]
reason = "a FIFO entry is read only after the synchronized Gray write pointer has passed it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains stitched at placement"

[power]
mode = "func"
