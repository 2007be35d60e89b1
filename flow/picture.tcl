# The picture of the finished layout for the README: cells and routing of
# final.odb, the supply grid left out so that the cells and signal wires
# show. Written to reports/final.png.

read_db $::env(BUILD)/final.odb
save_image -resolution 0.3 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(REPORTS)/final.png
