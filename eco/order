spare_cells
