# Bad input for the abstract comparison: the abstract without the first met5 patch of the VDD pin.
# A patch is a supply rectangle taller than it is wide.
$1 == "PIN" { pin = $2 }
pin == "VDD" && $1 == "RECT" && !done && $5 - $3 > $4 - $2 { done = 1; next }
{ print }
