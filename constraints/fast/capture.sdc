set speed_grade fast
source [file join [file dirname [info script]] .. capture.sdc]
