# DEF of a flow database for the project's own checks

read_db $::env(CHECK_DB)
write_def $::env(CHECK_DEF_OUT)
puts "Wrote $::env(CHECK_DEF_OUT) from $::env(CHECK_DB)"
