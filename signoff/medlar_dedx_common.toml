# Over 10,000 cells the extra rules take hours, and a release leaves them
# out as well.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["link_rst_n"]
to = ["u_link_reset_seen.first_stage", "u_link_reset_seen.second_stage"]
modes = ["func"]
reason = "the core's view of the link reset, cleared at once by link_rst_n and released through two core_clk flops; the FIFO synchronizes that level once more before core control reads it"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "link_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through their own two-flop reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.read_gray"]
modes = ["func"]
reason = "FIFO pointers in Gray code, one bit changing per step, each bit through a two-flop synchronizer of the reading clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.clear_request", "u_fifo.clear_ack"]
modes = ["func"]
reason = "clear handshake levels, each held until the far side answers, through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_word*.stored"]
modes = ["func"]
reason = "FIFO words are written only ahead of the write pointer and read by the core only below the synchronized write pointer, so they stand still while read"

[[allow]]
what = "unread_input"
names = ["smp_data[26]", "smp_data[27]"]
reason = "no stream word format has a field in bits 27 and 26 (interface note, Sample stream), so the parser never reads them"
