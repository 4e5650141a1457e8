# Deliberate test bug: the scan enable is held at 0 by case analysis in shift mode too.
s/^if {\$mode eq "func"} {$/if {1} {/
