# expect: FAIL supply
/^SPECIALNETS / { inside = 1 }
/^END SPECIALNETS/ { inside = 0 }
inside && !done && /SHAPE STRIPE \( [0-9]+ / { match($0, /STRIPE \( [0-9]+ /); x = substr($0, RSTART + 9, RLENGTH - 10); sub(/STRIPE \( [0-9]+ /, "STRIPE ( " (x + 24) " "); done = 1 }
{ print }
