read_db $env(GUIDE_DATABASE)
write_guides $env(GUIDE_FILE)
