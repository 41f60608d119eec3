# Coverage exclusions of the demodulator

# The read-back sequencer answers a memory number above 9 with zero values of
# its own and never raises rb_request for it, so the calibrator's grant and
# delayed zero word for such a number cannot be reached.
[[coverage.exclude]]
module = "calibrator"
text = ["end else if (symbol_memory) begin", "end else if (empty_read_delay[2]) begin"]
reason = "readback raises no request for a memory above 9, so the calibrator never sees one"
