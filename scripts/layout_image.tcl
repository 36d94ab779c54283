# Layout picture of a placed database
# Run as: openroad -exit scripts/layout_image.tcl with DB and PNG set.
read_db $::env(DB)
gui::show "source $::env(PROJECT_DIR)/scripts/layout_image_draw.tcl" false
