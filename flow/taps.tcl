source flow/open.tcl
read_db build/flow/pins.odb

# Rows within the halo of a macro are cut here, which keeps cells 2 um clear of every
# macro. A row piece narrower than an M9 strap pitch plus its width could miss every
# strap of one net, so such pieces are dropped. The pin channels between macros keep
# their rows (6.7 um wide): the SRAMs' clock buffers and their hold buffers belong
# beside the pins, and with the channels empty (runs C1, C2) the buffers of the
# SRAMs whose pins face the core's edge stood 60 to 150 um away.
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo \
  -row_min_width [expr {$strap_pitch + $strap_width}]

save_stage taps
