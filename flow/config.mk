PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
LEVELS = tic_quad tic_top

design_json_tic_quad = designs/tic_quad.json
design_json_tic_top = design.json

sdc_tic_quad = constraints/tic_quad.func.sdc
sdc_tic_top = constraints/tic_top.func.sdc

blackboxes_tic_quad =
blackboxes_tic_top = tic_quad

# one session for each corner of the partition's timing views
CORNERS = slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C
