# OpenROAD can't read the router's database, so its drop analysis reads the
# layout as DEF, as sign-off does.
foreach lef $::env(DB_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
write_db $::env(LAYOUT_DB)
