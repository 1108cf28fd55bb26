# command lines of the back-end checks that run in the layout tool (laypnr)

# $(1) script, $(2) log
check_script = laypnr -exit $(1) > $(2) 2>&1
