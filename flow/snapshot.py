import pya

view = pya.LayoutView()
view.load_layout(input, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(output, 800, 618)
