# expect: FAIL changed
/^COMPONENTS / { inside = 1 }
/^END COMPONENTS/ { inside = 0 }
inside && /_ASAP7_75t_R / && !/FILLER|TAPCELL/ && ++count % 10 == 0 { sub(/_ASAP7_75t_R /, "_ASAP7_75t_L ") }
{ print }
