# Block turbo decoder reference model
