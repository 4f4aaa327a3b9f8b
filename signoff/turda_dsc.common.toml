# Shared by every configuration. The modes' constraint files and the ADC macro's entry, whose
# simulation model the 1.1 GHz grade replaces, stand in each configuration, since included
# files can't override one another.

# In shift mode the word-clock test mux passes scan_clk to the forwarded-clock ports, so
# they are generated clocks of scan_clk there and take its period and uncertainty. The
# locked limits give them an entry for func mode only.
[[timing.clock]]
name = ["servo_clk", "evt_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL declares the ports and ties the outputs low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the word-clock tree to the fabric-clock tree"

[[rebuilt]]
committed = "views/turda_adc.lef"
built = "build/views/turda_adc.lef"

[[rebuilt]]
committed = "views/turda_adc_*.lib"
built = "build/views/turda_adc_*.lib"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[31]"]
reason = "the slave treats SEQ like NONSEQ, so HTRANS[0] is not needed, and no register has a writable bit 31"

[[crossing]]
scheme = "other"
from = ["u_ahb.*"]
to = ["scan_out"]
reason = "scan chain ends; scan_out only shifts in shift mode, where both trees run on scan_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_access.ack_q", "u_access.notice", "u_access.notice_ack", "u_access.req", "u_ahb.clear_req", "u_ahb.ctrl_run", "u_shadow.clear_ack_q", "u_shadow.running"]
reason = "request, acknowledge and word-reset notice of the four-phase handshakes, and the run and clear levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["wresetn"]
to = ["u_clkrst.u_wrst_sync.stage"]
modes = ["func"]
reason = "outside pin, asynchronous assertion and synchronized release"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_clkrst.u_hrst_sync.stage"]
modes = ["func"]
reason = "outside pin, asynchronous assertion and synchronized release"

[[crossing]]
scheme = "reset"
from = ["u_ahb.en_pin_q", "u_clkrst.u_wrst_sync.stage[2]"]
modes = ["func"]
reason = "the macro enable asserts the word reset at once, and the synchronized word reset gates the transfer outputs asynchronously"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.eq_eshift", "u_ahb.eq_mu", "u_ahb.n_offset", "u_ahb.seed_adj", "u_ahb.seed_main", "u_ahb.sync_offset", "u_ahb.t_adj", "u_ahb.t_cross", "u_ahb.t_main", "u_ahb.tgt_aa", "u_ahb.tgt_am", "u_ahb.tgt_ma", "u_ahb.tgt_mm", "u_ahb.ctrl_adapt"]
to = ["u_shadow.settings"]
reason = "settings are copied when the synchronized RUN rise is seen, and writes to them end with ERROR while RUN is 1"

[[crossing]]
scheme = "qualified"
from = ["u_access.hold_data", "u_access.rdata32"]
to = ["u_ahb.hrdata"]
reason = "read data held on the word side while the synchronized acknowledge is high"

[[crossing]]
scheme = "qualified"
from = ["u_access.wdata_fab", "u_access.kind_fab", "u_access.index_fab"]
to = ["u_access.wdata_word", "u_access.kind_word", "u_access.index_word"]
reason = "request payload held on the fabric side while the request is high, taken when the synchronized request is seen"
