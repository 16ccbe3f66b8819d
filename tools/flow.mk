# Tool settings for the layout

# Place and route, also run by the stock flow as its OPENROAD_EXE
LAYOUT_EXE ?= /usr/local/bin/laypnr
