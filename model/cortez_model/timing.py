CORE_PERIOD = 10_000
CORE_FIRST_RISE = 5_000
CMD_PERIOD = 20_000
CMD_FIRST_RISE = 3_300
ADC_NOMINAL = 20_000
SEGMENT = 10 ** 13              # segments restart at each wait for a BIST result

NS = 1_000

# LATENCY WINDOWS
# The specification fixes the processing of each sample but not the latency
# from a pin to the register that acts on it. These windows bound it, and a
# design that needs more fails the bench rather than widening them.

# Sample k is taken into the channel this long after its rising clock edge
# (lower half on the falling edge, FIFO write, two-flop pointer crossing).
SAMPLE_IN = (20 * NS, 80 * NS)
# A trigger sets the channel dead this long after the sample is taken in
SAMPLE_DEAD = (0, 40 * NS)
# A slow step is complete (capture, end of refill, veto or pile-up window)
# this long after its last sample is taken in.
STEP_DONE = (10 * NS, 250 * NS)
# A strobe edge reaches the partitions' dwell registers
STROBE = (15 * NS, 120 * NS)
# A command packet executes this long after the centre of its last nibble
EXECUTE = (10 * NS, 250 * NS)
# A rising edge of bist_start clears the BIST result this long after it reaches the pin
# (two synchronizer stages, the history flop, and the cycle after the edge is seen)
BIST_CLEAR = (15 * NS, 60 * NS)
# A BIST run's result comes no earlier than this after the pin edge of its request: the
# synchronizer and acceptance, the guards before and after, and March C- over 1,024 addresses
# and two backgrounds (20,504 cycles on an idle chip), less four cycles for the pin's phase
BIST_RUN_MIN = 20_500 * CORE_PERIOD
# A dwell that finds its bank free may take this long to open it
BANK_OPEN = (0, 100 * NS)
# A restart after a sample gap: four core cycles after the last sample
GAP_DEAD = (30 * NS, 150 * NS)


def core_cycles(picoseconds):
    return picoseconds / CORE_PERIOD
