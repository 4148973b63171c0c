# A pin reconnected to a net that the base lacks (FLW 801).
eco_connect {f1} {D} {u_merge.page_status_q}
