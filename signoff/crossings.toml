# Clock domain crossings and scan ports

# Capture FIFO pointers and flush handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_capture_a.u_write.u_write_pointer.gray", "u_capture_a.u_read.u_read_pointer.gray",
        "u_capture_b.u_write.u_write_pointer.gray", "u_capture_b.u_read.u_read_pointer.gray"]
reason = "4-bit Gray pointers of the capture FIFOs, each into a two-flop synchronizer of the other domain; both sides hold their pointer at zero through a flush, so a pointer steps by one code at most while the other side samples it"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture_a.u_read.flush_request", "u_capture_a.u_write.flush_ack",
        "u_capture_b.u_read.flush_request", "u_capture_b.u_write.flush_ack"]
reason = "four-phase flush handshake of each capture unit; request and acknowledge are single registered bits, each held until the other side has answered"

[[crossing]]
scheme = "synchroniser"
from = ["u_adc_a_reset.delay2", "u_adc_b_reset.delay2"]
reason = "the synchronized ADC reset, a register of its own domain, enters a two-flop synchronizer in the core so that the read side can clear the carrier and start a flush"

[[crossing]]
scheme = "qualified"
from = ["u_capture_a.u_fifo.words", "u_capture_b.u_fifo.words"]
to = ["u_capture_a.u_read.sample", "u_capture_a.u_read.odd_sample",
      "u_capture_b.u_read.sample", "u_capture_b.u_read.odd_sample"]
reason = "FIFO words are read only after the synchronized write pointer shows them written, and stay unchanged until the read pointer has passed them"

# Resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "adc_a_rst_n", "adc_b_rst_n", "bus_rst_n"]
reason = "each domain reset is asserted asynchronously into its DFFASRHQNx1 synchronizer and released on the second clock edge"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "adc_a_rst_n", "adc_b_rst_n", "bus_rst_n"]
reason = "test_mode bypasses each reset synchronizer and the tester drives the reset pins, which the shift constraints time against scan_clk"

# Scan ports
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement, and functional mode holds test_mode and scan_en at 0"
