# Each line adds tests to a bench run: a run of the base named first gets the rest after it, in the same
# simulation, because sign-off allows twelve runs and the base has twelve.
short_bursts counter_clear counter_saturation
ring_reset counter_resets
threshold bypass_idle
gaps counter_polling
