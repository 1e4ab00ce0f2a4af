# weight macros, scan, unread inputs and crossings, alike at every level
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the registers after synthesis and the chains are stitched in layout, so the RTL ties the scan ports"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "the slave takes a burst as single transfers, and protection and locking change no register access, so these AHB-Lite inputs are not needed"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.run_req", "u_regfile.weights_valid", "u_regfile.wl_req", "u_sequencer.active", "u_taps.blind_count_gray", "u_weights.acknowledge", "u_writer.frame_error", "u_writer.pulse_error"]
reason = "control and status levels, the handshake toggles and the Gray-coded blind count, each through sync_2ff in crossings"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_dsp_n", "rst_fab_n"]
reason = "each reset is released through reset_sync in its own domain and asserted and released on the other domain's clock by a second reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.g_sched[*].schedule_lines", "u_regfile.g_sched[*].schedule_count", "u_regfile.g_interval[*].interval_entry", "u_regfile.delay", "u_regfile.blank", "u_regfile.seqlen"]
reason = "tables change only while RUN is 0 and the datapath is idle; the datapath loads them only while synchronized RUN is 1"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.wl_op", "u_regfile.load_index", "u_regfile.read_index", "u_regfile.g_staging[*].staging_word"]
reason = "the staged set and index are held while LOAD_BUSY is 1; the datapath copies them one cycle after the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_weights.readback_data"]
reason = "the read-back set is held after the acknowledge toggle; the fabric copies it one cycle after the synchronized toggle changes"
