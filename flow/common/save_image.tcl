# Layout picture of a database: the GUI can't write images on this machine, so
# KLayout draws the DEF
read_db $::env(IMAGE_DB)
set def [file rootname $::env(IMAGE_FILE)].def
write_def $def
exec klayout -b -r $::env(TCB_ROOT)/flow/common/save_image.py -rd def_file=$def \
  -rd lefs=$::env(IMAGE_LEFS) -rd image=$::env(IMAGE_FILE) \
  -rd width=[expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 2000}]
