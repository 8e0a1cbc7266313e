# The HB delay cells stay barred in synthesis, where ABC would take them for
# buffers, and are freed for hold repair.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
