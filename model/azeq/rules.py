# Every event inside the core gets a window of cycles wherever the
# implementation is free to choose its timing. A decision that depends on the
# order of two events whose windows overlap raises AmbiguousStimulus, so each
# generated case has exactly one outcome.

# pipeline slots from an input beat to its tap at the top, to the start of its
# coefficient and to its output beat, plus fixed registers after the pipeline
TAP_SLOTS = 273
CORRECTION_SLOTS = 273
OUTPUT_SLOTS = 276
OUTPUT_CYCLES = 3

# guard band around tap, correction and output times
TIMING_MARGIN = 50

# op 3 at cycle c for N cycles: core_rst_n falls before the edge of cycle c and
# rises before the edge of cycle c + N, so beats c to c + N + 1 are dropped and
# the first beat taken is c + N + 2 (edge 2 of the interface's reset timing)
RESET_FIRST_TAKEN = 2

# the line count load follows channel 0's change to 32 within this many
# cycles, and no line may end on any channel inside it
SYNC_WINDOW = 8

# fit engine, from the cycle after the last tap to the parameters at the pins
FIT_MIN_CYCLES = 500
FIT_MAX_CYCLES = 12288

# fit_cycles of a fit that no configuration meets, from the fit schedule
FIT_CYCLES = 10975

# core receipt of a configuration, in core cycles after the event
RING_WRITE_RECEIPT = (2900, 3500)
RING_RESET_RECEIPT = (0, 200)
CORE_RESET_RECEIPT = (0, 200)
RING_PERIOD_CYCLES = 7.0

# the ring's copy of status_clear returns to 0 once the core has acknowledged
# the transfer, within this many cycles after its receipt
STATUS_CLEAR_RETURN = 100

# a capture at cycle c sees the status of some cycle in this range
CAPTURE_WINDOW = (-120, 10)

# status bits follow the event that sets them within this many cycles
STATUS_DELAY = 20


class AmbiguousStimulus(Exception):
    pass
