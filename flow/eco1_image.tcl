# picture of the change: the region of the lock detector, new cells highlighted over release 1.0's cells
read_db $::env(IMAGE_ODB)

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Blockages/Routing" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# new cells in the first colour, release 1.0's lock detector registers in the second, fill put in by the change
# in the third
select -type Inst -name {eco1_*} -highlight 0
select -type Inst -name {u_loop_filter.extension_count*} -highlight 0
select -type Inst -name {u_loop_filter.inside_count*} -highlight 1
select -type Inst -name {u_loop_filter.outside_count*} -highlight 1
select -type Inst -name {u_loop_filter.lock*} -highlight 1
select -type Inst -name {ECO1_FILL_*} -highlight 2

# every new cell stands within this window (the change's log gives its three spots)
save_image -area {98 46 128 92} -width 600 $::env(IMAGE_PNG)
