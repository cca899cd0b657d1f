counter_clear
counter_saturation
bypass_idle
counter_polling
counter_resets
