# Layout picture

source flow/settings.tcl

# Read the layout
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(PICTURE_DEF)

# Draw it
save_image -width 1600 $::env(PICTURE_PNG)
