set jst_mode shift
source [file join [file dirname [info script]] func.sdc]
unset jst_mode
