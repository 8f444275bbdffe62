# a false path to a pin that no cell has; the flow gate must fail on it
set_false_path -to [get_pins no_such_cell/D]
