# Layout picture

source flow/settings.tcl

read_db $::env(DB)
save_image -width 700 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
