# Bewick-CRE DEF of one stage

read_db $::env(FLOW_OUT)/$::env(DEF_STAGE).odb
write_def $::env(FLOW_OUT)/$::env(DEF_STAGE).def
