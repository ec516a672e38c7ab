# Supply pins of new cells
# The stock flow connects the supplies of cells that it adds (port and repair
# buffers) only in its final report, so they are joined after each stage that
# adds cells.
global_connect
