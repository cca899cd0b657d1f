spare_cells
status_counters
