# LAYOUT PICTURE
# QT_QPA_PLATFORM=offscreen openroad -exit flow/cortez_dpp/picture.tcl, with DATABASE and PICTURE
# in the environment. The fences are drawn as regions. The committed picture is reduced with
# convert -resize 800x -colors 256.
read_db $::env(DATABASE)
save_image -width 1800 -display_option {Misc/Regions true} $::env(PICTURE)
