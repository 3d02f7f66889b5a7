# signal routing allowed up to M9, where the grid's mesh is: check_floorplan must fail routing_layers
set settings(MAX_ROUTING_LAYER) M9
