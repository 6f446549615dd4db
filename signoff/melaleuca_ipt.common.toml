[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# ports that the specification gives no budget: the clocks' own drivers, the
# resets (synchronous inputs of their clock) and the scan ports
[[timing.port]]
name = "*clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.613]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan from the flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the floorplan swaps every plain flop for an SDFH scan flop, and placement stitches sixteen chains from scan_in to scan_out, which the RTL ties low"

# unread inputs
[[allow]]
what = "unread_input"
names = ["ahb_trans[0]"]
reason = "a transfer is taken when ahb_trans is NONSEQ or SEQ, and bit 1 alone tells these from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = ["ahb_burst"]
reason = "bursts are served beat by beat, so HBURST is not needed"

[[allow]]
what = "unread_input"
names = ["ahb_prot"]
reason = "ahb_prot (HPROT) is ignored by the slave"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode is reserved for test and unused in the RTL, and the chains need only scan_en"

# clk and hclk are asynchronous
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.halt_request", "u_ahb.access_req", "u_ahb.commit_req"]
reason = "halt, table-access and commit requests are registered levels of hclk, each taken into clk by a two-flop sync_bit that rst does not clear"

[[crossing]]
scheme = "synchroniser"
from = ["u_table_port.halted", "u_table_port.access_ack", "u_table_port.commit_ack", "u_table_port.clk_reset_flag"]
reason = "halted status, both acknowledges and the clk reset flag are registered levels of clk, each taken into hclk by a two-flop sync_bit that hrst does not clear"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_access_copy.q", "u_ahb.gen_stage[*].u_word.q"]
to = ["u_table_port.u_held.q"]
reason = "write flag, address and entry are loaded by hclk no later than the raise of access_req and change no earlier than two hclk edges after it falls, and u_held loads only on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_commit_copy.q"]
to = ["u_table_port.u_shadow.q"]
reason = "the configuration copy is loaded at the raise of commit_req and changes only at the next raise, and the shadows load only on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_table_port.u_read.q"]
to = ["u_ahb.u_read.q"]
reason = "read data is loaded together with the rise of access_ack and held until clk sees the request low, and hclk loads it only on the synchronised acknowledge"

# the staging case fails where a beamspot entry's last word overwrites the shared staging word 1
[[fault]]
name = "staging_last_word"
patch = "tests/cases/faults/staging_last_word.patch"
command = "make bench-staging"
says = "read 3084: expected b0b0b0b0, got 00001111"
