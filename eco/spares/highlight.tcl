# Read by flow/picture.tcl before it saves release 1.2's picture: only the
# cells, those of release 1.1 in grey, and highlighted the spare gates and tie
# cells (group 0) and the spare flops (group 1).
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/Clock" visible false
select -type Inst -name "spare_c*" -highlight 0
select -type Inst -name "spare_c*_sdfhx1_*" -highlight 1
