# Picture for the README

.PHONY: readme-picture

# Shrink the placed top's picture to README size
# The layout viewer leaves out cells smaller than a pixel, so the picture is drawn fine and scaled after.
readme-picture: $(TOP_BUILD)/place.png
	/usr/bin/magick $< -resize 480x -colors 64 doc/ramie_xsw_placed.png
