# expect: FAIL macros
/^COMPONENTS / { inside = 1 }
/^END COMPONENTS/ { inside = 0 }
inside && !done && / fakeram_256x128 .*FIXED \( / { match($0, /\( [0-9]+ /); x = substr($0, RSTART + 2, RLENGTH - 3); sub(/\( [0-9]+ /, "( " (x + 540) " "); done = 1 }
{ print }
