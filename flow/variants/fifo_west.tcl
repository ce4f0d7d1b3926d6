# The west FIFO macro one placement site further west

set fifo_west_offset -0.054
