PNR ?= laypnr
