# Layout settings of the bad floorplan: signals allowed up to M9.
CORE_WIDTH  ?= 238.302
CORE_HEIGHT ?= 158.760
CORE_MARGIN_UM = 2.16
export MAX_ROUTING_LAYER = M9
