# Deliberate bad inputs: limits that no layout meets, for the hold-buffer and clock-slew checks
BAD_HOLD_LIMIT_PCT := 0
BAD_CLOCK_SLEW_LIMIT_NS := 0.001
