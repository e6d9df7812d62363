# Bad input for the abstract comparison: the first signal pin's first rectangle moved 0.46 um
# (one met2 track) along its edge.
$1 == "PIN" { pin = $2 }
$1 == "END" && $2 == pin { pin = "" }
pin != "" && pin != "VDD" && pin != "VSS" && $1 == "RECT" && !done {
    printf "        RECT  %g %g %g %g ;\n", $2 + 0.46, $3, $4 + 0.46, $5
    done = 1
    next
}
{ print }
