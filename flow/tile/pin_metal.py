import pya

# PIN SHAPES
# The stream script draws the tile's pins on the pin datatype alone. Each is copied onto its
# metal, so that a wire of the level above that ends on a pin meets metal.
PIN_DATATYPE = 251
METALS = (19, 20, 30, 40, 50, 60, 70, 80, 90)

layout = pya.Layout()
layout.read(in_gds)
top = layout.top_cell()
for number in METALS:
    pins = layout.find_layer(number, PIN_DATATYPE)
    if pins is None:
        continue
    metal = layout.layer(number, 0)
    top.shapes(metal).insert(top.shapes(pins))
# Without dates in the header, a stream of the same DEF gives the same file, so a sign-off run
# stays tied to it.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_gds, options)
