# expect: FAIL added
/^COMPONENTS / { inside = 1 }
/^END COMPONENTS/ { inside = 0 }
{ print }
inside && /_ASAP7_75t_(R|L|SL) / && !/FILLER|TAPCELL/ && ++count % 30 == 0 { sub(/^    - /, "    - copy_"); print }
