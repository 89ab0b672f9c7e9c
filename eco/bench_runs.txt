# Runs that the bench patch adds, one plusarg a line
