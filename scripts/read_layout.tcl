# a DEF needs the platform's LEF views, a database holds its own

if { ![file exists $database] } {
  error "no database $database"
}
if { [file extension $database] eq ".odb" } {
  read_db $database
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $platform/lef/fakeregfile_128x64.lef
  read_def $database
}
